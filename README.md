# Pulse-compression correlator

`pulse_correlator` is the multi-ping pulse-compression correlator of a
channel-sweep hydrographic echosounder SoC. It takes eight channels of 16-bit
I/Q baseband samples at 200 kS/s, correlates every block of 128 new samples
against up to four chirp codes in flight by overlap-save fast convolution (a
radix-4, 256-point transform in four SRAM work banks, two spectral-product
lanes and a magnitude unit), gives every lag to the one code whose range window
holds it, and streams owned lags and window peaks out on a 64-bit AXI4-Stream.
It is one flat block on sky130 (sky130_fd_sc_hd without the yield-banned
cells) at 76.8 MHz, with 35,389 standard cells after synthesis and ten SRAM
macros. Its base layers hold 464 spare cells in sixteen groups, and release
2.2 uses 19 of them to add an access-error interrupt in the metal masks alone.

<img src="doc/images/layout.png" width="400" alt="Routed block of release 2.2 (run F20): three history rings on the north row, four work banks in the centre, a ring and two replica macros on the south row"> <img src="doc/images/eco_nets.png" width="400" alt="Release 2.2's 35 rerouted nets (run F20) over spare group 2 of the write band, the used spares in orange">

## Status

Release 2.2, **signed off**. Release 2.1, also signed off, is its frozen start. The
figures below come from run F20 in the table of runs (runs/): `make signoff
THREADS=4 SIGNOFF_FLAGS=--record` on a clean clone of commit 6fc7981 with an
empty build folder, which built release 2.1 and then release 2.2 on its final
database, then `signoff run --release` on both configurations on the same
build. For release 2.2 the sign-off command gave SIGNOFF PASS (30 checks
passed) and its release bars SIGNOFF PASS (31, the record among them); for
release 2.1 SIGNOFF PASS (29) and SIGNOFF PASS (30). Every project check
passed on both, the mask comparison and the spare check with the used spares
among them. Release 2.1's final DEF in F20 is byte for byte that of run
F19, its release run, so its figures are F19's. The pictures are release 2.2's
final stage and its rerouted nets over the spare map.

## Targets and results

| Target | Specification | Release 2.2 (run F20) | Release 2.1 (runs F19, F20) | Source |
|---|---|---|---|---|
| Setup, `clk` 76.8 MHz and `pclk` 25 MHz, ss 1.60 V 100 C, 5% OCV | closed in `func` and `shift` | +0.420 ns (`func`), +22.73 ns (`shift`); the changed paths +3.265 ns | +0.420 ns, +22.73 ns | sign-off, extracted; `make eco-paths` |
| Hold at ss, tt and ff | closed in both modes | +0.033 ns worst (ff); the new logic +0.372 ns at ff | +0.033 ns | sign-off, extracted; `make eco-paths` |
| `clk` insertion delay at ss, every sink | at most 4.5 ns | 3.799 to 4.120 ns | 3.799 to 4.118 ns | `make clock-target-check` |
| `clk` skew at ss, macro pins and spare registers included | at most 0.35 ns | 0.321 ns | 0.318 ns | `make clock-target-check` |
| Clock-network slew, every pin, corner and mode | the SDC's 0.23 ns | 0.221 ns worst (ss) | 0.220 ns | `make clock-slew-check` |
| Clock inversions | an even count from the port at every clock pin | 9,532 clock pins, none odd | 9,532, none odd | `make clock-inversion-check` |
| Clock power | at most 17 mW | 15.10 mW | 15.10 mW | sign-off `goals` |
| Total power | at most 131.6 mW | 115.19 mW | 115.19 mW | sign-off `goals` |
| Four-code block | at most 3,600 cycles | 2,625 cycles (two lanes) | 2,625 cycles | testbench workload |
| Lags owned by two codes | 0 | 0 | 0 | testbench workload |
| Static IR drop, 8 mW per 512x32 and 6 mW per 256x32 macro | at most 3% per rail | 0.25% (fed at both ends of every met5 strap) | 0.25% | sign-off |
| Hold buffers | under 8% of cell area | 0.74% | 0.74% | `make hold-share-check` |
| Banned masters | 0 in every stage's netlist | 0 | 0 | `make check-cells` |
| Metal-only change | no cell added, removed, resized or moved; rerouted nets at most those the change touches | 0, 0, 0, 0; 35 nets of a bound of 35 | (frozen start) | sign-off `frozen` |
| Changed masks | mcon to met4 signal wiring alone | mcon, met1, via, met2, via2, met3, via3, met4 | (frozen start) | `make mask-diff` |
| Spare cells | 16 groups of 29 in their planned regions, tied by pin but the used ones | 464 of 464, 19 used (write group 2), 0 faults | 464, none used, 0 faults | `make spare-check` |
| Starting utilization, spares included | 48% | 48.40% (placement of release 2.1) | 48.40% | `make check-floorplan` |
| Die area (outline fixed at RTL freeze) | at most 3,602,816 um2 | 3,602,815 um2 (2,178.56 by 1,653.76 um) | same outline | sign-off `goals` |
| Standard cells | about 37,000 | 35,389 placed from synthesis and 464 spares, unchanged; 35,835 in the resynthesized reference | 35,389 after synthesis | sign-off `size` |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| Antennas | none | none, with no diode added | none | sign-off |
| Slew and capacitance | Liberty's and the SDC's | none over at ss, tt and ff in both modes | none over | sign-off |
| Clock-pin slew at tt | at most 150 ps | 101.7 ps | 101.7 ps | sign-off |
| Equivalence | the layout equal to synthesis and to the RTL | equal to the resynthesized patched RTL and to the patched RTL | equal | sign-off `equiv`, `rtl` |
| Clock gate enables | every load of a gated register under its gate's enable | no violation in the sixteen runs, every proof closed | no violation in fourteen runs | `make gating-check` |
| Scan | eight chains, shift at 20 MHz | 1,188 flops in chains 0 to 6, 1,187 in chain 7 (the used spare registers among them), every chain shifts | the same | `make scan-check` |
| Access-error interrupt | every kind of refused access sets bit 4, resets as the interface says | `access_error` and `access_error_resets` pass; `irq` never unknown after reset | (not in release 2.1) | sign-off bench, `make eco-reset-x-check` |
| Coverage and mutants | 90% lines and branches | 99.9% lines, 99.0% branches, mutants 96.7% and 90% caught | the same | sign-off |

SRAM paths and the macro power rest on the SRAMs' typical-only views and are
estimates.

## Closed and open

Release 2.2 adds `IRQ_STATUS[4]` `ACCESS_ERROR` and `IRQ_ENABLE[4]` to
release 2.1. rtl/, model/ and tb/ stay release 2.1's, and the change is a set
of patches in eco/patch that make applies to a copy in build/eco/src. The
metal-only stage (eco/metal) reads a copy of release 2.1's final database,
traces the nets that the change joins, wires 19 spare cells of write group 2
(both registers and seventeen gates), routes the 35 changed nets in a scratch
session with every other net held as special wiring, and splices their wires
into the changed design. It runs none of the flow's repairs and stops on any
master or place difference (run record *Release 2.2 runs*). The release note
in doc/ says what 2.2 changes and keeps 2.1 (run F19, commit c0017dd), 2.0,
1.4, 1.3, 1.2, 1.1 and 1.0 as history.

Closed: every target in the table above, in one run, for both releases. For
release 2.2 the sign-off command ran every check with its own configuration,
the frozen check against release 2.1's final database among them (base
layers, placement, pins, pin order and outline), and the project's checks ran
on its database: the cell list, hold share, floorplan, scan shift through all
eight chains, the four-state reset check and bench of the patched copy, clock
slew, inversions and targets on its hand-off views, the gating check, the
spare check with the used spares listed, and the mask comparison.
`signoff/pending` is empty.

Open: nothing is listed. What the figures rest on: SRAM paths and the macro
power come from the SRAMs' typical-only views, so they are estimates. Release
2.1's clock nets keep their wires in release 2.2, but the new wires beside
some of them add coupling, so the clock slew (9 ps of margin) and skew (29 ps)
moved by 1 to 3 ps. The worst hold path (+0.033 ns at ff) runs from a spare
register's chain output into the next register's scan input. The bench's
coverage and mutants are judged on the patched RTL; the gate simulation and
both equivalence checks judge the spare-cell netlist. The one-lane bench runs
on release 2.1's RTL only. The sign-off's unjudged `clock_skew_ns` figure
reads 0.401 ns, a different measure from the target's. Three mutants survive
as in release 2.1; the verification plan shows that none of them is visible
at the ports.

## What you need

The project runs on a Debian machine with the sky130A PDK in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros), OpenROAD and KLayout, Verilator,
Python 3 with NumPy, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions and steps are listed in `tools/README.rst`.
The sign-off command `signoff` judges the design; only its SIGNOFF PASS counts
as signed off.

## How to run it

```
make test          # every landing check: model, cell list, testbenches, mutants, flow through placement, equivalence, clock budget and checks' failing cases, early sign-off
make signoff THREADS=4  # release 2.1 from synthesis to GDS, then release 2.2 on it; both sign-offs and every project check
make views         # GDS, LEF, Liberty by mode and corner, netlists with and without supply pins, SPEF, block and interface SDCs in build/views/
make clock-slew-check    # clock-network slew at every pin, corner and mode; never counted as open
make clock-inversion-check  # an even count of inversions from each clock port to every clock pin; never counted as open
make clock-target-check  # clk insertion delay and skew at ss against the targets
make clock-check-cts     # both on the clock tree stage's estimate
make clock-budget  # the stage-by-stage budget of the clk tree from the Liberty, against its targets
make clock-report  # levels, cells, leaves, sinks by band and tap, macro pins, and clock power by level of the clk tree
make gating-check        # every clock gate's enable against the loads of its registers
make spare-check   # every spare group in its planned region, tied by pin, marked and of its master, on the final stage
make eco-layout    # release 2.2: the metal-only stage on release 2.1's final database, its GDS and pictures
make eco-views     # release 2.2's hand-off views in build/eco/views/
make eco-checks    # the project's checks on release 2.2, the mask comparison among them
make eco-paths     # setup and hold of release 2.2's changed paths at ss, tt and ff, and their wire by layer
make mask-diff     # release 2.1's and 2.2's GDS compared layer by layer, the changed masks listed
make route-probe   # the clock tree stage and the first global route of a placement draw, for the seed sweep
make bench         # the testbench, coverage and mutants through the sign-off command
make bench-four-state  # the twelve locked runs and the two window peak runs in the four-state simulator
make bench-one-lane    # every run on a one-lane copy of the top
```

`make test` is the test command that `.ci/run` calls; it takes about eight
minutes with eight threads. `make signoff` took 83 minutes on four threads in
run F20 (release 2.1, then release 2.2), and the release bars another 23 and
24. The figures
above come from four threads, and the thread count is kept so that runs repeat:
run F17 rebuilt run F14's commit and gave every figure equal, and run F19
repeated run SP6's clock rounds exactly, and run F20 rebuilt release 2.1's
final DEF byte for byte. Commit c0017dd rebuilds release 2.1 alone, commit b8b7fbf
rebuilds release 2.0, and commit 79ac24c
rebuilds release 1.4 (its `make signoff` rebuilds release 1.3 and runs the
window peak ECO on it).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, cases written by the model, failing cases of the project's checks |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to GDS, the clock structure, the ECO stage and the hand-off views |
| `eco/` | the change scripts of the flow's ECO stage (the clock balance and slew repair on its extraction); release 2.2's patches, design description, metal-only stage (eco/metal) and used spares |
| `scripts/` | cell list, floorplan, scan shift, hold share, clock tree, clock budget, clock inversion and spare checks, congestion and spare maps |
| `signoff/` | sign-off configurations of releases 2.1 and 2.2, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes, verification plan, design review, release note |
| `runs/` | table and records of the runs that decided something, sign-off figures by run |
