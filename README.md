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

<img src="doc/images/layout.png" width="400" alt="Routed block of release 1.4 (run F13): three history rings on the north row, four work banks in the centre, a ring and two replica macros on the south row">

## Status

Release 1.4, **not signed off**. The figures below come from run F13 in the
table of runs (runs/): `make signoff THREADS=4 SIGNOFF_FLAGS=--record` on a
clean clone of commit 61e1d7d. That run rebuilt release 1.3 (the ECO stage
`6_eco`, equal to run F12's) and signed it off, then made release 1.4 from
that routed database by an engineering change and signed off the change with
its own configuration. Release 1.4 adds one interrupt source,
`IRQ_STATUS[3]` `WINDOW_PEAK` with its enable `IRQ_ENABLE[3]`, set when a
window peak record leaves on the result stream; the RTL and testbench changes
are patches in eco/patch, applied to a copy, so rtl/ and tb/ stay release
1.3's. The sign-off command gave SIGNOFF PASS for both databases (29 checks for
release 1.3 and 30 for the ECO, the frozen check among them), and its release
bars on the same build gave SIGNOFF PASS for both (30 checks for release 1.3 and 31 for the ECO, the record among them). Every project check
passed on both databases except the clock target check, whose `clk` insertion
and skew targets stay open with release 1.3's figures, so neither release is
signed off. Release 1.1 (run F7 on commit 06584c5) was the last release signed
off; the release note in doc/ says what 1.4, 1.3 and 1.2 changed.

Closed: setup and hold in both modes at every corner, slew and capacitance,
antennas, clock slew at every pin, DRC, LVS, routing, IR drop, clock power
(15.39 mW against 17 mW), total power, the die-area goal, the gating check,
the scan shift check, the frozen check and the ECO's own goals (15 logic cells
added against 27, none removed or moved, 108 nets rerouted against 165, fill
within its bounds), and the ECO's `clk` insertion and skew within 10 ps of
release 1.3's (+0 ps). Open: `clk` insertion delay at ss of 4.894 ns at most
against 4.5 ns and skew of 0.788 ns against 0.35 ns, after three clock
structures, listed in `signoff/pending` with their cause; and global routing
that still ends with overflow, which the detailed router clears with no
violation. The run records *Window peak ECO*, *Clock gating runs*, *Clock
power* and *Congestion runs* give the attempts.

## Targets and results

| Target | Specification | Release 1.3 (run F12, rebuilt in F13) | Release 1.4 ECO (run F13) | Source |
|---|---|---|---|---|
| Setup, `clk` 76.8 MHz and `pclk` 25 MHz, ss 1.60 V 100 C, 5% OCV | closed in `func` and `shift` | +0.265 ns (`func`), +22.86 ns (`shift`) | +0.263 ns, +22.86 ns | sign-off, extracted |
| Hold at ss, tt and ff | closed in both modes | +0.038 ns worst (ff) | +0.038 ns | sign-off, extracted |
| `clk` insertion delay at ss, every sink | at most 4.5 ns | 4.106 to 4.894 ns (open) | 4.106 to 4.894 ns (open, +0 ps) | `make clock-target-check` |
| `clk` skew at ss, macro pins included | at most 0.35 ns | 0.788 ns (open) | 0.788 ns (open, +0 ps) | `make clock-target-check`, `make clock-drift-check` |
| Clock power | at most 17 mW | 15.39 mW | 15.39 mW | sign-off `goals` |
| Total power | at most 131.6 mW | 115.32 mW | 115.34 mW | sign-off `goals` |
| Four-code block | at most 3,600 cycles | 2,625 cycles (two lanes) | 2,625 cycles | testbench workload |
| Lags owned by two codes | 0 | 0 | 0 | testbench workload |
| Static IR drop, 8 mW per 512x32 and 6 mW per 256x32 macro | at most 3% per rail | 0.24% (fed at both ends of every met5 strap) | 0.24% | sign-off |
| Hold buffers | under 8% of cell area | 1.21% | 1.21% | `make hold-share-check` |
| Banned masters | 0 in every stage's netlist | 0 in synthesis and every layout stage | 0 in the patched synthesis and every ECO step | `make check-cells`, `make eco-check-cells` |
| Starting utilization | 48% | 48.04% | placement kept | `make check-floorplan`, sign-off `frozen` |
| Die area (outline fixed at RTL freeze) | at most 3,602,816 um2 | 3,602,815 um2 (2,178.56 by 1,653.76 um) | same outline | sign-off `goals` |
| Standard cells | about 37,000 | 35,317 after synthesis | 35,389 after synthesis | sign-off `size` |
| ECO size | set from the patch count | | 15 logic cells added (at most 27), 0 removed, resized or moved; 29 fill out, 27 in; 108 nets rerouted (at most 165) | sign-off `frozen`, `make eco-cell-check` |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| Antennas | none | none | none | sign-off |
| Slew and capacitance | Liberty's and the SDC's | none over at ss, tt and ff in both modes | none over | sign-off |
| Clock-pin slew at tt | at most 150 ps | 114.1 ps | 117.8 ps | sign-off |
| Clock-network slew, every pin, corner and mode | the SDC's 0.23 ns | 0.211 ns worst (ss) | 0.211 ns | `make clock-slew-check` |
| Clock gate enables | every load of a gated register under its gate's enable | no violation in the twelve cases, every proof closed | no violation in the fourteen cases | `make gating-check`, `make eco-gating-check` |
| Scan | eight chains, shift at 20 MHz | 1,183 to 1,184 flops, every chain shifts | 1,184 flops in chains 0 to 6, 1,183 in chain 7, every chain shifts | `make scan-check` |
| Coverage and mutants | 90% lines and branches | 99.9% lines, 98.9% branches, mutants 96.7% and 90% caught | 99.9%, 99.0%, 96.7% and 90% | sign-off |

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
make eco-bench-four-state  # the twelve locked runs and the two window peak runs in the four-state simulator
make eco-reset-x-check   # no control output of the patched RTL, irq among them, unknown after reset
make eco-gating-check    # the gating check on the patched RTL and testbench, cross-checked against the patched netlist
make eco-test      # every release 1.4 check above, which make test also runs
make eco-layout    # the window peak ECO stage on a copy of build/layout/6_eco.odb, into build/eco/layout
make eco-views     # hand-off views of the ECO's database in build/eco/views
make eco-signoff-run  # the sign-off command with signoff/pulse_correlator_eco1.toml
make eco-checks    # the project's checks on the ECO's database
make eco-cell-check   # logic and fill cells the ECO added, removed and moved, against its bounds
make clock-drift-check  # the ECO's clk insertion and skew within 10 ps of release 1.3's
```

`make test` is the test command that `.ci/run` calls; it takes about thirteen
minutes with eight threads, release 1.4's checks of the patched copy included.
`make signoff` rebuilds release 1.3, signs it off, then runs the ECO of release
1.4 and signs that off; it took 73 minutes on four threads in run F13. The
figures above come from four threads, and the thread count is kept so that
runs repeat.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, cases written by the model |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout stages, from floorplan to GDS, the ECO stage and the hand-off views |
| `eco/` | release 1.4: the RTL and testbench patches, the patched copy's design description, the window peak ECO stage |
| `scripts/` | cell list, floorplan, scan shift, hold share and clock tree checks, congestion map |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table and records of the runs that decided something |
