# Pulse-compression correlator

`pulse_correlator` is the multi-ping pulse-compression correlator of a
channel-sweep hydrographic echosounder SoC. It takes eight channels of 16-bit
I/Q baseband samples, correlates every block of 128 new samples against up to
four chirp codes in flight by overlap-save fast convolution (a radix-4,
256-point transform in four SRAM work banks, two spectral-product lanes and a
magnitude unit), gives every lag to the one code whose range window holds it,
and streams owned lags and window peaks out on a 64-bit AXI4-Stream. It is one
flat block on sky130 (sky130_fd_sc_hd without the yield-banned cells) with
ten SRAM macros and 464 spare cells. One layout is signed off in two grades:
the standard grade at 76.8 MHz for a 200 kS/s front end, and the fast grade
at 92.16 MHz for a 240 kS/s front end, both at 384 cycles a sample.

<img src="doc/images/layout.png" width="400" alt="Routed block: three history rings on the north row, four work banks in the centre, a ring and two replica macros on the south row">

## Status

Release 3.0 is @@STATUS@@. It comes from run @@RUN@@, `make signoff
THREADS=4 SIGNOFF_FLAGS=--record` on a clean clone of commit @@COMMIT@@,
which builds one database and signs it off in both grades. The standard grade
gave @@STD_VERDICT@@ and the fast grade @@FAST_VERDICT@@. Release 2.2 (run
F20 on commit 6fc7981) is the last release before it. The release notes in
doc/ give what each release changes, what its figures rest on and the commit
that rebuilds it.

## Targets and results

SRAM paths and the macro power rest on the SRAMs' typical-only views and are
estimates.

| Target | Specification | Fast grade, 92.16 MHz (run @@RUN@@, commit @@COMMIT@@) | Standard grade, 76.8 MHz (run @@RUN@@, commit @@COMMIT@@) | Release 2.2, 76.8 MHz (run F20, commit 6fc7981) |
|---|---|---|---|---|
| Setup in `func`, ss 1.60 V 100 C, 5% OCV | closed at the grade's `clk` period | @@FAST_SETUP@@ | @@STD_SETUP@@ | +0.420 ns |
| Setup in `shift`, 50 ns | closed | @@SHIFT_SETUP@@ | @@SHIFT_SETUP@@ | +22.73 ns |
| Hold at ss, tt and ff | closed in both modes | @@HOLD@@ | @@HOLD@@ | +0.033 ns (ff) |
| `clk` insertion delay at ss, every sink | at most 4.5 ns | @@CLK_INSERTION@@ | @@CLK_INSERTION@@ | 3.799 to 4.120 ns |
| `clk` skew at ss, macro pins and spare registers included | at most 0.35 ns | @@CLK_SKEW@@ | @@CLK_SKEW@@ | 0.321 ns |
| Clock-network slew, every pin, corner and mode | at most 0.23 ns | @@CLK_SLEW@@ | @@CLK_SLEW@@ | 0.221 ns |
| Clock inversions | an even count at every clock pin | @@CLOCK_PINS@@ | @@CLOCK_PINS@@ | 9,532 clock pins, none odd |
| Clock power | at most 20.4 mW (fast), 17 mW (standard) | @@FAST_CLOCK_POWER@@ | @@STD_CLOCK_POWER@@ | 15.10 mW |
| Total power | at most 143.5 mW (fast), 131.6 mW (standard) | @@FAST_POWER@@ | @@STD_POWER@@ | 115.19 mW |
| Four-code block | at most 3,600 cycles | @@BLOCK_CYCLES@@ | @@BLOCK_CYCLES@@ | 2,625 cycles |
| Static IR drop, 8 mW per 512x32 and 6 mW per 256x32 macro | at most 3% per rail | @@FAST_IR_DROP@@ | @@STD_IR_DROP@@ | 0.25% |
| Hold buffers | under 8% of cell area | @@HOLD_SHARE@@ | @@HOLD_SHARE@@ | 0.74% |
| Starting utilization, spares included | 47.5% to 48.5% | @@UTIL@@ | @@UTIL@@ | 48.40% |
| Die area, outline of release 2.1 (2,178.56 by 1,653.76 um) | at most 3,602,816 um2 | 3,602,815 um2 | 3,602,815 um2 | 3,602,815 um2 |
| Standard cells after synthesis | about 37,000 | @@CELLS@@ | @@CELLS@@ | 35,389 and 464 spares |
| Coverage and mutants | 90% lines and branches | @@FAST_COVERAGE@@ | @@STD_COVERAGE@@ | 99.9% lines, 99.0% branches, mutants 96.7% and 90% caught |
| DRC, LVS, routing, antennas, slew and capacitance, equivalence, banned masters, scan, gating, spare cells | clean | @@FAST_VERDICT@@ | @@STD_VERDICT@@ | all passed |

## What you need

The project runs on a Debian machine with the sky130A PDK in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros), OpenROAD and KLayout, Verilator and
Python 3 with NumPy. The sign-off command `signoff` judges the design, and
only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and the steps that each
one runs, are listed in `tools/README.rst`.

## How to build and test

```
make test              # every landing check, both grades' bench and early checks among them
make signoff THREADS=4 # one database from synthesis to GDS, both grades' sign-off and every project check
```

`make test` is the test command that `.ci/run` calls. `make views` writes the
hand-off views into build/views/, and the verification plan in doc/ lists
every other target.
