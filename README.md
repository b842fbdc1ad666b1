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

<img src="doc/images/layout.png" width="400" alt="Routed block of release 3.1 (run F22): three history rings on the north row, four work banks in the centre, a ring and two replica macros on the south row">

## Status

Release 3.1 is **signed off** in both grades. It comes from run F22, `make signoff
THREADS=4 SIGNOFF_FLAGS=--record` on a clean clone of commit ea46cb5 with an
empty build folder, which builds one database and signs it off in both grades,
then `signoff run --release` on both configurations on the same build. Each
grade gave SIGNOFF PASS (29 checks passed) and SIGNOFF PASS on its release
bars (30, the record among them), and every project check passed at both
periods. Nothing is open: signoff/pending is empty. Release 3.1 mends the
result queue, which could overwrite records while the result stream was held,
and places the changed netlist round release 3.0's register placement. Its
`clk` skew equals the 0.35 ns target at the check's three decimals, so that
target has no margin left. The release notes in doc/ list what was left as it
is (the skew margin, the unjudged skew figure of the sign-off command,
typical-only SRAM views) and give every earlier release with the commit that
rebuilds it. Release 3.0 (run F21 on commit 315200e) is the last release
before it.

## Targets and results

SRAM paths and the macro power rest on the SRAMs' typical-only views and are
estimates.

| Target | Specification | Fast grade, 92.16 MHz (run F22, commit ea46cb5) | Standard grade, 76.8 MHz (run F22, commit ea46cb5) | Release 3.0 fast grade (run F21, commit 315200e) |
|---|---|---|---|---|
| Setup in `func`, ss 1.60 V 100 C, 5% OCV | closed at the grade's `clk` period | +0.773 ns | +2.943 ns | +0.555 ns |
| Setup in `shift`, 50 ns | closed | +22.82 ns | +22.82 ns | +22.52 ns |
| Hold at ss, tt and ff | closed in both modes | +0.050 ns (ff) | +0.050 ns (ff) | +0.030 ns (ff) |
| `clk` insertion delay at ss, every sink | at most 4.5 ns | 4.032 to 4.383 ns | 4.032 to 4.383 ns | 4.055 to 4.393 ns |
| `clk` skew at ss, macro pins and spare registers included | at most 0.35 ns | 0.350 ns | 0.350 ns | 0.338 ns |
| Clock-network slew, every pin, corner and mode | at most 0.23 ns | 0.227 ns worst (ss) | 0.227 ns worst (ss) | 0.229 ns worst (ss) |
| Clock inversions | an even count at every clock pin | 9,489 clock pins, none odd | 9,489 clock pins, none odd | 9,489 clock pins, none odd |
| Clock power | at most 20.4 mW (fast), 17 mW (standard) | 19.73 mW | 16.47 mW | 19.27 mW |
| Total power | at most 143.5 mW (fast), 131.6 mW (standard) | 126.36 mW | 117.47 mW | 125.67 mW |
| Four-code block | at most 3,600 cycles | 2,625 cycles | 2,625 cycles | 2,625 cycles |
| Static IR drop, 8 mW per 512x32 and 6 mW per 256x32 macro | at most 3% per rail | 0.28% | 0.24% | 0.27% |
| Hold buffers | under 8% of cell area | 1.59% | 1.59% | 1.92% |
| Starting utilization, spares included | 47.5% to 48.5% | 48.30% | 48.30% | 48.28% |
| Die area, outline of release 2.1 (2,178.56 by 1,653.76 um) | at most 3,602,816 um2 | 3,602,815 um2 | 3,602,815 um2 | 3,602,815 um2 |
| Standard cells after synthesis | about 37,000 | 36,523 and 464 spares | 36,523 and 464 spares | 36,601 and 464 spares |
| Coverage and mutants | 90% lines and branches | 99.9% lines, 99.0% branches, mutants 96.7% and 90% caught | 99.9% lines, 99.0% branches, mutants 96.7% and 90% caught | 99.9% lines, 99.0% branches, mutants 96.7% and 90% caught |
| DRC, LVS, routing, antennas, slew and capacitance, equivalence, banned masters, scan, gating, spare cells | clean | all passed | all passed | all passed |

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
