Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, for faults in normal operation, at limits, on errors and across mode changes, and against the area, timing, clock and throughput budgets. Each fault below was shown with a worked case, and the plan was changed as the fix says. A second review of the plan added the rows R2-1 to R2-5. A review of R13's core clock plan (the H-tree in ``doc/units/clock_tree.rst``), read against R12's sink map and the macros' clock pins with a rebuild of the tree's geometry in Python and no tool run, added the rows R13-1 to R13-7; the first R13 tree-stage trial routes were read beside it. Simulations of release 1.2 from its ports against the specification added the rows R16-1 to R16-3, and a probe of the reference model the row R16-4. Release 1.3 mends all four. The last column names the test or run that covers each row, with its result where it has been run.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 27 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The PHY's word boundary can sit at any octet phase. With lane 0 two octets off, the deskew pairs I1(t) with Q0(t) for the whole session, and a 5-octet skew leaves a quarter-word error after word deskew.
     - serious
     - Each lane receiver takes the octet position of the first ILAS /R/ and rotates every word to frame alignment before the buffer.
     - bench run ``deskew``: lane 0 two octets off, lane 3 skewed by 5 octets, lane skews of 0 and 12 words, soft bits checked against the model; passes at commit 270f4bb
   * - DR-2
     - The feedforward taps sit before the derotation but adapted on the derotated error. At a 1 MHz offset the update direction turns 7.2 degrees per symbol and the taps never train.
     - serious
     - The feedforward update uses the error rotated back by the NCO phase of its symbol, outside the 7-cycle loop.
     - bench run ``frequency``: bursts at 1 MHz and 5 MHz from several starting phases, soft bits equal to the model; equalizer unit test for bit errors at high SNR; both pass at commit 270f4bb
   * - DR-3
     - The first look-ahead still put a shift-add product, a three-term sum, 16 adders and the 16QAM compares behind d(n-2) in one cycle.
     - serious
     - Three-cycle look-ahead: sums with b1 a and b3 d(n-3) in n-2, one selected b2 term added in n-1, slice and select in n.
     - placed timing of the decision-feedback loop at SS: +48.5 ps in R3 (runs/placement.rst); in the routed R5 sign-off run no failing setup endpoint lies on the loop (the 28 misses are feedforward product registers); in R6 (commit 1160b7f) none either (the three misses are feedforward product registers); in R7 (final database at cc931cb) setup is met at every corner, +34.8 ps at SS; in R8a (release 1.0's first declaration, commit 4ba0e17) setup is met at every corner, +34.8 ps at SS; in R11 (release 1.0's earlier declaration, commit 2227994) setup is met at every corner, +25.6 ps at SS; in R12 (release 1.0, commit 9827cd6) setup is met at every corner, +32.5 ps at SS; in R13 (b37b77c) setup is met at every corner, +44.0 ps at SS
   * - DR-4
     - At the wrap into the second training pass the NCO is 64 symbols ahead (101 degrees at 1 MHz), and about 13 degrees remain at the first data symbol.
     - serious
     - Subtract 64 times the frequency word from the phase at the wrap, and restart the delay line and feedback registers as at the first pass.
     - bench run ``frequency``: 16QAM burst at 1 MHz with two training passes, bit for bit against the model; passes
   * - DR-5
     - Carrier 0 alone with one burst every 2,048 cycles needs buffer A back 2,048 cycles after it fills, but the estimator and equalizer held it for about 2,560.
     - serious
     - The estimator starts once the preamble is written, during the fill. The traffic contract is at most four burst ends in any 8,192 cycles and one carrier's ends at least 2,048 apart.
     - bench run ``workload``: four simultaneous 512-symbol ends and back-to-back 128-symbol bursts, no burst dropped, release margin printed; passes, ``burst_cycles`` 881
   * - DR-6
     - A core reset alone re-armed lanes that never saw a new ILAS, sent no link-down report, and left descriptors waiting. A 2-cycle reset pulse ends before a lane synchronizer sees ``arm`` fall.
     - serious
     - The tile leaves a core reset in the link-down state and reports it first. ``arm`` stays low until every lane acknowledges it low.
     - bench run ``core_resets``: core reset in mid-traffic, descriptor in the first cycle after reset, link-down report, link restart, samples resume; a 2-cycle pulse too; passes
   * - DR-7
     - The tap-store unused flag lived in the SRAM word, which no reset clears, so after power-up about half the terminals' first bursts start from random taps.
     - serious
     - The 4 x 64 entry-valid flags are flops cleared by the core reset.
     - bench run ``config``: a terminal's first burst from the default taps, then its second from the written-back taps (passes); gate-level simulation of every run on the synthesized and the routed netlist from three random starts and from all ones (sign-off ``gatesim``, R5): passes
   * - DR-8
     - With synchronous resets, ``plan_tready``, ``rpt_tvalid`` and ``soft_tvalid`` are still high at the first edge under reset.
     - serious
     - Those outputs are ANDed with the asynchronously asserted reset-synchronizer output, and that path is bounded.
     - bench assertion in every run that no handshake completes at an edge while ``core_rst_n`` is low; passes
   * - DR-9
     - An unsigned start-time compare starts a burst 1,024 samples early across the 2^32 wrap, and an equality compare holds a late descriptor for 42.9 s while its queue blocks.
     - serious
     - Signed 32-bit difference, start at zero, drop a late descriptor at once with a late report. The time is loadable by configuration.
     - bench run ``config``: a descriptor across the time wrap and a late one behind a full queue; passes
   * - DR-10
     - A lane reset cleared the write pointer while the core could still sample a partial Gray value, read a stale entry and complete a burst with it.
     - minor
     - The write pointer is cleared only through the ``arm`` handshake, and an occupancy above 32 takes the link down.
     - bench run ``lane_resets``: each lane reset alone in mid-traffic; passes
   * - DR-11
     - The core window needs at least 280 ps at FF and at most 350 ps at SS, and a plain 300 ps tree gives about 180 ps at FF.
     - serious
     - Fewest cell levels, best-ratio cells, one shared wire-delay segment, and a clock-tree trial at both corners on the first placement before RTL freeze.
     - clock-tree trial CTS1, then the routed tile R5, insertion per corner from the project's own script on extracted parasitics: SS 235.0 to 335.4 ps with 100.4 ps of skew, FF 167.1 to 230.5 ps with 63.4 ps; R6 (commit 1160b7f): SS 292.7 to 369.8 ps with 77.1 ps, FF 195.9 to 265.2 ps with 69.3 ps; R7 (cc931cb): SS 293.1 to 366.5 ps with 73.4 ps, FF 196.6 to 261.5 ps with 64.9 ps, so the skew is met at both corners and the window is missed at SS by 16.5 ps and at FF by the cell delay that FF saves (91 to 118 ps a path); R8a (release 1.0's first declaration, commit 4ba0e17): SS 276.9 to 366.5 ps with 89.6 ps, FF 189.7 to 261.5 ps with 71.8 ps, the SS skew missed by one flop that the ECO gave a clock leaf of its own (73.4 ps without it); R11 (release 1.0's earlier declaration, commit 2227994): SS 292.0 to 369.6 ps with 77.6 ps, FF 195.3 to 265.4 ps with 70.1 ps, so the skew is met at both corners again and the window is missed at SS by 19.6 ps and at FF by 91 to 117 ps a path; R12 (release 1.0, commit 9827cd6): SS 291.5 to 383.4 ps with 91.9 ps, FF 206.9 to 280.8 ps with 73.9 ps, so the window is missed at both corners and the skew at SS, by the frequency estimator's sinks on the far end of the trunk net (runs/closure.rst, R12); R13 (b37b77c, H-tree): SS 313.6 to 368.6 ps with 55.0 ps, FF 214.2 to 255.4 ps with 41.2 ps, so the skew is met at both corners and the window is missed at SS by 18.6 ps and at FF by 100.3 to 117.5 ps a path; listed in signoff/pending
   * - DR-12
     - Sizing the outline from synthesis area leaves out scan flops, hold buffers and growth, which put sign-off utilization at 56 to 60%.
     - serious
     - First floorplan about 280 x 200 um with the tap stores on the north edge. The outline is frozen from a forecast of routed area, and ``FFE_TAPS`` is set against the placed count.
     - utilization from the project's own script on the routed tile R5: 51.4% at 300 x 214 um; the outline for 53% at 1.40:1 (294.8 x 211.2 um) is derived in the flow section; R6 on that outline (commit 1160b7f): 52.0%, 1.396:1; R7 (cc931cb): 52.1%; R8a (4ba0e17): 52.2%; R11 (b6d7a40): 52.2%, 1.396:1; R12 (9827cd6): 52.1%, 1.396:1; R13 (b37b77c, with 130.1 um2 of spare cells): 52.4%, 1.396:1
   * - DR-13
     - The estimator's work came to about 1,556 cycles against a budget of 1,536.
     - minor
     - Zeros are read above lag address 47 in the first pass, and the peak search runs in the last pass.
     - ``burst_cycles`` figure of the workload run: 881 against 1,536
   * - R2-1
     - Three carriers end bursts at 0, 2,048, 4,096, 6,144 and 8,192 cycles, which the contract allows. Served third at two cycles per butterfly, one estimate ends after the buffer is needed again, so a burst is lost.
     - serious
     - One butterfly per cycle with two complex points per FFT word, and estimates taken in order of the bursts' end times.
     - bench run ``workload`` includes this traffic; the release bound is derived in the plan (154 cycles of margin); passes
   * - R2-2
     - The controller restarts the link at once after the link-down report while the lanes are still in reset. The ILAS passes, no lane ever aligns, and neither trigger for a new report can occur.
     - serious
     - A restart request is sent only when every lane is out of reset and acknowledges ``arm`` high, and repeated after ``LINK_TIMEOUT``.
     - bench run ``link_recovery``: lanes held in reset longer than a link restart; passes
   * - R2-3
     - After a link restart the sample time could resume, run free or restart, so a descriptor captures different samples under each reading.
     - serious
     - The first user-data frame after each alignment takes ``TIME_BASE``. Descriptors at a queue head while the link is down are dropped with a report.
     - bench runs ``core_resets`` and ``lane_resets``: a descriptor after the restart captures exactly the samples the model names; passes
   * - R2-4
     - A core reset inside a report or soft packet leaves it without ``tlast``, and the receiver joins it to the next packet, which can hide the link-down report.
     - serious
     - A first-beat flag (``rpt_tuser``, ``soft_tuser``) opens every packet, and receivers discard an open packet when one arrives. Plan packets are one beat, so a reset cannot cut one.
     - bench run ``core_resets``: resets inside a report and inside a soft packet; passes
   * - R2-5
     - The decoder cannot tell which burst a soft-bit packet belongs to, nor how many LLRs are valid, and a 64-symbol burst has no beat for ``soft_tlast``.
     - serious
     - Every soft packet opens with a header beat holding the tag, carrier, terminal, modulation, LLR count and start time. A 64-symbol burst sends the header alone.
     - every bench run checks the header of every soft packet; run ``config`` has a 64-symbol burst; passes
   * - R13-1
     - Branch balancing misjudges the tree. The stage loads SS and FF together, so its printed early figure was an FF arrival (220.6 ps, 0.66 of the earliest item's 332.8 ps at SS). Padding one buffer a round to the latest item let each overshoot raise the target (381.2 to 421.5 ps in seven rounds of the second trial), and the loop ended without a word with items still early.
     - serious
     - Balancing reads the latest SS arrival under each item and prints item ranges only. The target is fixed at the latest item before balancing, each item gets the number of BUFx4f that its gap holds, rounded to the nearest, and one correcting round follows.
     - tree stage of R13: items 316.7 to 383.6 ps before balancing and 376.4 to 392.2 ps after, 376 padding buffers in two rounds; own clock report on R13's final database: SS 313.6 to 368.6 ps with 55.0 ps of skew, FF 214.2 to 255.4 ps with 41.2 ps, so the skew is met at both corners (runs/closure.rst, R13)
   * - R13-2
     - Halving by count alone gave mid buffers with macro clock pins 70 to 90 um away (a tap store's leaf at 214 ps of slew on the first trial route, mid nets of 145 to 175 um) and leaves that straddle macros.
     - serious
     - Leaves are halved to at most 25 um of half-perimeter and mid buffers and clock gates to 50 um, in the tree stage and the scan stage alike.
     - tree stage of R13: 364 leaves, 67 mid buffers, 138 clock gates; on R13's final database every macro clock pin arrives at 328.9 to 362.6 ps at SS, inside the registers' 313.6 to 368.6 ps
   * - R13-3
     - On the first trial route the root's net (136 um, one load) read 100.0 ps of slew at SS and one branch net 91.4 ps, over the 80 ps that the tree's nets are held to.
     - serious
     - A feed buffer halfway from the root to the centre, and at most six items a branch buffer in place of eight.
     - tree stage of R13, trial route: root and feed nets 37.7 and 37.2 ps, H-tree nets 25.4 to 56.5 ps, branch nets at most 77.3 ps at SS; R13's final database: root, feed and H-tree nets at most 54.2 ps and branch nets at most 56.9 ps at SS; sign-off clock-pin slew at TT 54.2 ps at worst, 0 of 10,266 pins over 60 ps
   * - R13-4
     - The 102 spare flops, grouped like registers, made 34 leaves and 8 mid buffers of spares alone, the earliest items of the tree, and 20 of the 51 clusters lie more than 15 um from any core register.
     - moderate
     - Spare flops are left out of the grouping, in the tree stage and the scan stage, and join the nearest free leaf once the tree stands.
     - tree stage of R13: 102 spare flops on the nearest leaf, at most 73.0 um from its buffer. The five spare flops of that leaf read 66.7 to 101.4 ps of clock slew at SS on the routed database and got a leaf of their own in the repair stage; the worst clock pin of the sign-off run at TT is still one of them (54.2 ps, under 60). Not fixed: a spare cluster far from any leaf should get a leaf of its own in the tree stage
   * - R13-5
     - The H-tree is not matched after its moves: the lower-right second-level net carries arms of 52.4 and 38.4 um, tap 13 keeps the items chosen from its ideal point, and taps in the dense band take up to 34 items, so their third-level buffers drive up to ten branch buffers.
     - moderate
     - Left as it is and taken up by branch balancing on the trial route. Mirrored moves, macro-aware tap assignment and fewest-group splitting are not done.
     - tree stage of R13, trial route: branch inputs spread over about 14 ps at SS before balancing (third-level nets of 3 to 10 loads, 25.4 to 56.5 ps of slew); R13's final database: branch inputs of the earliest and latest sinks at 228.5 and 248.0 ps at SS (runs/closure.rst, R13, trace)
   * - R13-6
     - Halving to a span leaves groups of unequal load (free leaves of 1 to 18 registers, mid buffers of 1 to 13 leaves), whose spread inside an item no padding removes.
     - minor
     - Not changed in R13.
     - own clock report on R13's final database: 55.0 ps of skew at SS and 41.2 ps at FF, part of it this spread inside items
   * - R13-7
     - The H-tree section did not describe the code as it stood during the review (no span limits, branch limit 8, no feed buffer, counts that included the estimator stores).
     - minor
     - The section was rewritten from R13's tree-stage log.
     - ``doc/units/clock_tree.rst``, H-tree and branch balancing
   * - R16-1
     - The traffic contract bounds only end times, so up to four bursts of one carrier can fill at once, and a burst shorter than about 114 symbols completes its preamble late. With two buffers a carrier, a 512-symbol burst of carrier 2 due 2,064 cycles after three 64-symbol ends found both its buffers held and was reported overrun, as was a 64-symbol burst inside a 512-symbol burst of the same carrier.
     - serious
     - The eight buffers form one pool. A start takes the lowest free buffer, and a head overruns only when all eight are held. Every burst is released within 4E + 4Q(512) + 150 = 6,146 cycles of its end, so at most four filling and four ended bursts hold buffers (Throughput).
     - bench run ``workload`` (the three cases of the fault) and writer unit case ``contract``: both fail on release 1.2's RTL (overrun reports) and pass on release 1.3's
   * - R16-2
     - A PHY restart that reaches an aligned or running link is itself a failure that asks for one more restart. One surplus request, such as a lane reset between a request and its restart, kept the link restarting for as long as the run lasted once the controller took longer to restart the PHY than the link took to align (70 restarts in 110,000 cycles at 1,500 cycles of latency).
     - serious
     - When every lane has been seen back in code-group sync with its fault set since the failure, the restart is taken as under way: no request is sent, and the link aligns on that restart's own ILAS. ``LINK_TIMEOUT`` still repeats the request when no ILAS follows.
     - bench run ``restart_latency`` and link unit cases ``restart_surplus`` and ``restart_surplus_skewed``: fail on release 1.2's RTL (a third request, then the livelock) and pass on release 1.3's
   * - R16-3
     - A lane in reset, or one whose flops were never clocked, acknowledged ``arm`` low whatever its own view of it, so ``arm`` could rise again before a lane had cleared its write pointer. All four lane resets together gave a second link down ([11] or [12]) after the first request, and about one power-up in ten gave a link down before the first link up.
     - serious
     - A lane's acknowledge is its own registered view of ``arm``, in reset or not, and the core trusts it only while it sees the lane out of reset (the lane's reset synchronizer, synchronized to the core). The PHY lane view asks for four running lane clock edges with the reset asserted after a lane clock has stopped.
     - bench runs ``lane_pulses`` and ``lane_clocks`` (a PHY relock with the clocks stopped) and link unit cases ``lane_resets_all`` and ``power_up_states`` (deposited power-up states): fail on release 1.2's RTL and pass on release 1.3's. The power-up from the ports passes on both, because the sign-off bench starts every flop at zero
   * - R16-4
     - The first preamble pass pulled the carrier phase in with the proportional path alone, at most 2.8 degrees a symbol, and near 180 degrees the held detector took its sign from angle noise, so a burst that started near 180 degrees ended the pass 130 to 160 degrees off. The second pass then pulled in with the integrator running, and the data started with a wrong frequency. 16QAM bursts of 512 symbols at +1.38 MHz from 3.66 to 3.72 rad at 30 dB lost the carrier in about one noise draw in eight, and the workload run's last 16QAM burst had 855 bits wrong.
     - serious
     - The first pass measures the phase: the sum of z conj(d) over symbols 0 to 15 is turned by a quarter and rotated onto the real axis in eight shift-and-add steps, and the NCO phase takes the angle in one step. The loop stays open until that step reaches the error stage, and the proportional path runs for the rest of the pass (equalizer note, Training).
     - channel check (3,641 bursts, the whole circle and the 3.66 to 3.72 rad band at +1.38 MHz through the bench's T/2 channel at 30 dB and the float channel at 25 dB, QPSK and 16QAM, 3 to 6 feedforward taps), equalizer unit sets ``acquire4`` and ``acquire6`` (the issue's three cases, hard decisions against the transmitted bits) and the bench's decision check (workload run): fail on release 1.3's first RTL (8 bursts with errors; 1,422 and 1,584 wrong decisions; 861 in the workload run) and pass on the head's
