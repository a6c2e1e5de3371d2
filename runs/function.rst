Function runs
=============

The function groups of the sign-off command run on every landing (``make ci-function``). This page records the runs that decided something.

fn1: first bench run
--------------------

``signoff run signoff/greigite_bdm.toml --only lock,design,bench`` on the first complete RTL. Six of the seven runs passed. ``core_resets`` failed::

    ERROR at 8650.00 ns (core cycle 6920): first report after core reset is 30000004 00000040, not link down with cause [8]

A register read in the first cycles after a core reset was answered before the link-down report, which the interface requires to come first. The deskew raised its core-reset event one cycle after reset and the writer registered it once more, while a plan beat taken in the first cycle produced its reply at the same time. The deskew now holds the event through reset and the writer opens the plan port one cycle after reset, so the link-down report always arises first.

fn2: bench after the fix
------------------------

The same command at commit 6cb03ff: lock, design and bench pass, 14 of 14 bench items, ``bench_burst_cycles`` = 881 (the estimator's longest job; the equalizer's is 594).

mut1: first mutation run
------------------------

``signoff run signoff/greigite_bdm.toml --only mutants`` first failed before drawing any mutant: with no mutant on, the workload run failed on the RTL as Yosys reads it, with only the first byte pair of every soft-bit data beat set::

    ERROR at 13720.00 ns (core cycle 10976): soft packet 0 beat 1 is 0000000000006259, expected 6762a39f625e6259

The LLR packer wrote its beat through a variable-index part-select in a combinational block, which Verilator and Icarus read as intended and Yosys did not. The packer now selects each byte pair with its own condition. The run at commit 99b8b3d then passed both bars, with five survivors:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Where
   * - ``~sum_q[15]`` stuck at 1
     - tap saturation, quadrature part of feedforward tap 0
   * - ``ring_empty`` stuck at 0
     - report queue read under back-pressure
   * - queue reset stuck at 0
     - ``estimate_late`` of burst buffer 1
   * - ``estimate_running`` reset value stuck at 1
     - ``STAGE_CYCLES`` measurement
   * - ``equalize_running`` reset value inverted
     - ``STAGE_CYCLES`` measurement

Each survivor is to get a better test; the result is recorded below when it has run.

mut2: survivors answered
------------------------

The bench gained a tap-saturation burst, a 600-cycle report back-pressure with reports piling up from several sources, a loss of code-group synchronization while a buffer's estimate is running, and windows on both halves of ``STAGE_CYCLES``. The mutation run then caught 30 of 30 general mutants and 19 of 20 control mutants. The one survivor (``estimate_running`` reset value stuck at 1) is argued to be equivalent in the testbench section: every estimator job start resets the count, so ``STAGE_CYCLES`` is the same for any input. The tool did not prove it, so it stays listed as a survivor.

mut3: a buffer leak behind the buffer pool
------------------------------------------

With the eight buffers made one pool for release 1.3, the mutation run left one survivor, the queue reset stuck at 0 in the logic of ``estimate_late`` of buffer 1 (``rtl/burst_writer.v:361``). The flag then never sets, so a buffer whose abort report leaves while its estimate is running is never freed. In the ``link_recovery`` run carrier 0's second burst is aborted in buffer 1 about 300 cycles before its estimate returns, and the correct tile frees the buffer then, well before the link is up again. The bursts that followed needed only two buffers, so the leaked one was never missed.

The run now ends with eight bursts filling at once (a 128-symbol burst on every carrier and a 64-symbol window into each), which need every buffer. With the mutant applied by hand to a copy of the RTL, the window of carrier 3 finds no buffer::

    ERROR at 60190.00 ns (core cycle 48152): unexpected report 1c881004 0000048c 00000040 (group 6)

``signoff run signoff/greigite_bdm.toml --only design,bench`` passes (18 of 18 bench items, 3.7 s of simulation CPU over the eleven runs), and ``--only mutants,coverage`` gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - General mutants caught
     - 29 of 30
     - 30 of 30 (number 5 by ``link_recovery``)
   * - Control mutants caught
     - 20 of 20
     - 20 of 20
   * - Lines, branches
     - 98.2%, 97.6%
     - 98.2%, 97.6%

In both runs the ``estimate_running`` mutant (number 92) was set aside without proof and redrawn. ``make mutant-proof`` was not run again for this change.
