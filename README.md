# Pulse-compression correlator

`pulse_correlator` is the multi-ping pulse-compression correlator of a
channel-sweep hydrographic echosounder SoC. It takes eight channels of 16-bit
I/Q baseband samples at 200 kS/s, correlates every block of 128 new samples
against up to four chirp codes in flight by overlap-save fast convolution (a
radix-4, 256-point transform in four SRAM work banks, two spectral-product
lanes and a magnitude unit), gives every lag to the one code whose range window
holds it, and streams owned lags and window peaks out on a 64-bit AXI4-Stream.
It is one flat block on sky130 (sky130_fd_sc_hd without the yield-banned
cells) at 76.8 MHz, with about 35,300 standard cells and ten SRAM macros.

<img src="doc/images/layout.png" width="400" alt="Routed block of run F12: three history rings on the north row, four work banks in the centre, a ring and two replica macros on the south row">

## Status

Release 1.3, **not signed off**. The figures below come from run F12 in the
table of runs (runs/): `make signoff THREADS=4 SIGNOFF_FLAGS=--record` on a
clean clone of commit e7d2ffd, judged on the ECO stage `6_eco`. Release 1.3
gates the clocks of the ping slot storage and the running peaks (the only RTL
change since the freeze at commit d197aa3, at commit 0f3f2f6) and builds the
whole `clk` tree by script. The sign-off command gave SIGNOFF PASS with 29
checks passed, and its release bars on the same build gave SIGNOFF PASS with 30,
the record among them. Every project check passed except the
clock target check, whose `clk` insertion and skew targets are open, so the
release is not signed off. Release 1.1 (run F7 on commit
06584c5) was the last release signed off; the release note in doc/ says what
1.3 and 1.2 changed.

Closed: setup and hold in both modes at every corner, slew and capacitance,
antennas, clock slew at every pin, DRC, LVS, routing, IR drop, clock power
(15.39 mW against 17 mW, 20.12 mW in 1.2), total power, the die-area goal, the
gating check and every check that passed in release 1.2. Open: `clk` insertion
delay at ss of 4.894 ns at most against 4.5 ns (5.067 ns in 1.2) and skew of
0.788 ns against 0.35 ns (0.540 ns in 1.2), listed in `signoff/pending` with
their cause after the runs that missed them, and global routing that still ends
with overflow (20 gcell edges short at the first global route, 268 in the ECO),
which the detailed router clears with no violation. The run records *Clock
gating runs*, *Clock power* and *Congestion runs* give the attempts.

## Targets and results

| Target | Specification | Measured (run F12) | Source |
|---|---|---|---|
| Setup, `clk` 76.8 MHz and `pclk` 25 MHz, ss 1.60 V 100 C, 5% OCV | closed in `func` and `shift` | +0.265 ns (`func`), +22.86 ns (`shift`) | sign-off, extracted |
| Hold at ss, tt and ff | closed in both modes | +0.038 ns worst (ff) | sign-off, extracted |
| `clk` insertion delay at ss, every sink | at most 4.5 ns | 4.106 to 4.894 ns (open) | `make clock-target-check` |
| `clk` skew at ss, macro pins included | at most 0.35 ns | 0.788 ns (open) | `make clock-target-check` |
| Clock power | at most 17 mW | 15.39 mW | sign-off `goals` |
| Total power | at most 131.6 mW | 115.32 mW | sign-off `goals` |
| Four-code block | at most 3,600 cycles | 2,625 cycles (two lanes) | testbench workload |
| Lags owned by two codes | 0 | 0 | testbench workload |
| Static IR drop, 8 mW per 512x32 and 6 mW per 256x32 macro | at most 3% per rail | 0.24% (fed at both ends of every met5 strap) | sign-off |
| Hold buffers | under 8% of cell area | 1.21% | `make hold-share-check` |
| Banned masters | 0 in every stage's netlist | 0 in synthesis and every layout stage, ECO included | `make check-cells` |
| Starting utilization | 48% | 48.04% | `make check-floorplan` |
| Die area (outline fixed at RTL freeze) | at most 3,602,816 um2 | 3,602,815 um2 (2,178.56 by 1,653.76 um) | sign-off `goals` |
| Standard cells | about 37,000 | 35,317 after synthesis | sign-off `size` |
| DRC, LVS, routing | clean | clean | sign-off |
| Antennas | none | none | sign-off |
| Slew and capacitance | Liberty's and the SDC's | none over at ss, tt and ff in both modes | sign-off |
| Clock-pin slew at tt | at most 150 ps | 114.1 ps | sign-off |
| Clock-network slew, every pin, corner and mode | the SDC's 0.23 ns | 0.211 ns worst (ss) | `make clock-slew-check` |
| Clock gate enables | every load of a gated register under its gate's enable | no violation in the twelve cases, every proof closed | `make gating-check` |
| Scan | eight chains, shift at 20 MHz | eight chains of 1,183 to 1,184 flops shift correctly | `make scan-check` |
| Coverage and mutants | 90% lines and branches | 99.9% lines, 98.9% branches, mutants 96.7% and 90% caught | sign-off |

SRAM paths and the macro power rest on the SRAMs' typical-only views and are
estimates.

## What you need

The project runs on a Debian machine with the sky130A PDK in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros), OpenROAD and KLayout, Verilator,
Python 3 with NumPy, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions and steps are listed in `tools/README.rst`.
The sign-off command `signoff` judges the design; only its SIGNOFF PASS counts
as signed off.

## How to run it

```
make test          # every landing check: model, cell list, testbenches, mutants, flow through placement, equivalence, early sign-off
make signoff THREADS=4  # every stage from synthesis to GDS and the ECO, the views, the sign-off command and the project's own checks
make views         # GDS, LEF, Liberty by mode and corner, netlists with and without supply pins, SPEF, block and interface SDCs in build/views/
make clock-slew-check    # clock-network slew at every pin, corner and mode; never counted as open
make clock-target-check  # clk insertion delay and skew at ss against the targets
make clock-check-cts     # both on the clock tree stage's estimate
make gating-check        # every clock gate's enable against the loads of its registers
make clock-report  # levels, cells, leaves, sinks by band and tap, and clock power by level of the clk tree
make bench         # the testbench, coverage and mutants through the sign-off command
make eco-sources   # copies of rtl/ and tb/ in build/eco/src with release 1.4's patches from eco/patch applied
make eco-synth     # synthesis of the patched RTL into build/eco/synth, with the cell-list check
make eco-check-cells     # cell-list check of the patched netlist, and of every DEF named in ECO_DEFS
make eco-equivalence-synth  # equivalence of the patched netlist with the patched RTL
make eco-bench     # the patched testbench, coverage and mutants through the sign-off command
make eco-bench-four-state  # every run of eco/design.json in the four-state simulator
make eco-reset-x-check   # no control output of the patched RTL, irq among them, unknown after reset
make eco-gating-check    # the gating check on the patched RTL and testbench, cross-checked against the patched netlist
make eco-test      # every release 1.4 check above, which make test also runs
```

`make test` is the test command that `.ci/run` calls; it takes about seven
minutes. `make signoff` takes 41 to 58 minutes on four threads; the figures
above come from four threads, and the thread count is kept so that runs repeat.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, cases written by the model |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout stages, from floorplan to GDS, the ECO stage and the hand-off views |
| `scripts/` | cell list, floorplan, scan shift, hold share and clock tree checks, congestion map |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table and records of the runs that decided something |
