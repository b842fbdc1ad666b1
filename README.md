# Pulse-compression correlator

`pulse_correlator` is the multi-ping pulse-compression correlator of a
channel-sweep hydrographic echosounder SoC. It takes eight channels of 16-bit
I/Q baseband samples at 200 kS/s, correlates every block of 128 new samples
against up to four chirp codes in flight by overlap-save fast convolution (a
radix-4, 256-point transform in four SRAM work banks, two spectral-product
lanes and a magnitude unit), gives every lag to the one code whose range window
holds it, and streams owned lags and window peaks out on a 64-bit AXI4-Stream.
It is one flat block on sky130 (sky130_fd_sc_hd without the yield-banned
cells) at 76.8 MHz, with about 35,500 standard cells and ten SRAM macros.

<img src="doc/images/layout.png" width="400" alt="Routed block of run F9: three history rings on the north row, four work banks in the centre, a ring and two replica macros on the south row">

## Status

Release 1.2, **not signed off**. The RTL is frozen at commit d197aa3, and the
figures below come from run F9 in the table of runs (runs/): `make signoff
THREADS=4 SIGNOFF_FLAGS=--record` on a clean clone of commit bb4d5a3, judged on
the ECO stage `6_eco`. Release 1.2 rebuilds the `clk` tree as a scripted trunk
and distribution to taps with the tree builder below them. The sign-off command
gave SIGNOFF OPEN: 28 checks passed and the goal of at most 17 mW of clock power
is open at 20.12 mW. Its release bars on the same build gave 29 checks passed, the record among them, and failed on the open goal, since the release bars allow nothing open. Every project check passed except the clock tree
check's new targets, which are open. Both open items stand in `signoff/pending`
with their cause, after four runs that missed them. Release 1.1 (run F7 on
commit 06584c5) was signed off; the release note in doc/ says what 1.2 changes.

Closed: setup and hold in both modes at every corner, slew and capacitance,
antennas, clock slew at every pin, DRC, LVS, routing, IR drop, total power, the
die-area goal and every check that passed in release 1.1. Open: `clk` insertion
delay at ss of 5.067 ns at most against 4.5 ns (7.117 ns in 1.1) and skew of
0.540 ns against 0.35 ns (0.463 ns in 1.1), clock power of 20.12 mW against
17 mW (20.26 mW in 1.1), and global routing that still ends with overflow (24
gcell edges short at the first global route, 1,835 after the repairs), which
the detailed router clears with no violation. The run records *Clock tree runs*
and *Congestion runs* give the attempts.

## Targets and results

| Target | Specification | Measured (run F9) | Source |
|---|---|---|---|
| Setup, `clk` 76.8 MHz and `pclk` 25 MHz, ss 1.60 V 100 C, 5% OCV | closed in `func` and `shift` | +0.305 ns (`func`), +22.89 ns (`shift`) | sign-off, extracted |
| Hold at ss, tt and ff | closed in both modes | +0.036 ns worst (ff) | sign-off, extracted |
| `clk` insertion delay at ss, every sink | at most 4.5 ns | 4.527 to 5.067 ns (open) | `make clock-check` |
| `clk` skew at ss, macro pins included | at most 0.35 ns | 0.540 ns (open) | `make clock-check` |
| Clock power | at most 17 mW | 20.12 mW (open) | sign-off `goals` |
| Total power | at most 131.6 mW | 131.41 mW | sign-off `goals` |
| Four-code block | at most 3,600 cycles | 2,625 cycles (two lanes) | testbench workload |
| Lags owned by two codes | 0 | 0 | testbench workload |
| Static IR drop, 8 mW per 512x32 and 6 mW per 256x32 macro | at most 3% per rail | 0.32% (fed at both ends of every met5 strap) | sign-off |
| Hold buffers | under 8% of cell area | 0.77% | `make hold-share-check` |
| Banned masters | 0 in every stage's netlist | 0 in synthesis and every layout stage, ECO included | `make check-cells` |
| Starting utilization | 48% | 48.04% | `make check-floorplan` |
| Die area (outline fixed at RTL freeze) | at most 3,602,816 um2 | 3,602,815 um2 (2,178.56 by 1,653.76 um) | sign-off `goals` |
| Standard cells | about 37,000 | 35,380 after synthesis | sign-off `size` |
| DRC, LVS, routing | clean | clean | sign-off |
| Antennas | none | none | sign-off |
| Slew and capacitance | Liberty's and the SDC's | none over at ss, tt and ff in both modes | sign-off |
| Clock-pin slew at tt | at most 150 ps | 99.4 ps | sign-off |
| Clock-network slew, every pin, corner and mode | the SDC's 0.23 ns | 0.216 ns worst (ss) | `make clock-check` |
| Scan | eight chains, shift at 20 MHz | eight chains of 1,183 to 1,184 flops shift correctly | `make scan-check` |
| Coverage and mutants | 90% lines and branches | 99.9% lines, 99.4% branches, mutants 96.7% and 90% caught | sign-off |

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
make clock-check   # clock-network slew, insertion delay and skew at every corner and mode, against the clk targets
make clock-check-cts  # the same on the clock tree stage's estimate
make clock-report  # levels, cells, leaves, sinks by band and tap, and clock power by level of the clk tree
make bench         # the testbench, coverage and mutants through the sign-off command
```

`make test` is the test command that `.ci/run` calls; it takes about six
minutes. `make signoff` takes 47 to 58 minutes on four threads; the figures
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
