# Greigite-BDM

Greigite-BDM is a four-carrier burst QAM/PSK demodulator tile for a satellite hub receiver. It takes four JESD204B lanes from the SerDes PHY, rebuilds four carriers of complex 16-bit samples, cuts bursts out of them on command from the burst-time-plan controller, estimates each burst's carrier frequency, equalizes and tracks the carrier, and sends max-log soft bits to the LDPC decoder. It is built flat in ASAP7 at an 800 MHz core clock with 19 SRAM macros.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review of the plan is doc/design_review.rst.

## Status

Work in progress: see the table below for what is measured.

## Tools

The build needs OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/greigite_bdm.toml` counts as signed off.

## Test command

`make ci` runs what CI runs (`.ci/run` calls it).
