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
macros. From release 2.1 its base layers also hold 464 spare cells in sixteen
groups, so that a later functional change can be made in the metal masks alone.

<img src="doc/images/layout.png" width="400" alt="Routed block of release 2.1 (run F19): three history rings on the north row, four work banks in the centre, a ring and two replica macros on the south row"> <img src="doc/images/spares.png" width="400" alt="Spare groups of release 2.1 (run F19) placed over the write band (below the banks) and the read band (above them), each inside its planned region">

## Status

Release 2.1, **signed off**. The figures below come from run F19 in the table
of runs (runs/): `make signoff THREADS=4 SIGNOFF_FLAGS=--record` on a clean
clone of commit c0017dd with an empty build folder, then `signoff run
signoff/pulse_correlator.toml --release` on the same build. The sign-off
command gave SIGNOFF PASS (29 checks passed), its release bars SIGNOFF PASS (30 checks passed, the record among them),
and every project check passed, the `clk` insertion and skew targets and the
spare check among them. The pictures are that run's final stage and its
placed spare groups.

## Targets and results

| Target | Specification | Release 2.1 (run F19) | Release 2.0 (run F18) | Source |
|---|---|---|---|---|
| Setup, `clk` 76.8 MHz and `pclk` 25 MHz, ss 1.60 V 100 C, 5% OCV | closed in `func` and `shift` | +0.420 ns (`func`), +22.73 ns (`shift`) | +0.245 ns, +22.73 ns | sign-off, extracted |
| Hold at ss, tt and ff | closed in both modes | +0.033 ns worst (ff) | +0.047 ns | sign-off, extracted |
| `clk` insertion delay at ss, every sink | at most 4.5 ns | 3.799 to 4.118 ns | 3.760 to 4.087 ns | `make clock-target-check` |
| `clk` skew at ss, macro pins and spare registers included | at most 0.35 ns | 0.318 ns | 0.327 ns | `make clock-target-check` |
| Clock-network slew, every pin, corner and mode | the SDC's 0.23 ns | 0.220 ns worst (ss) | 0.215 ns | `make clock-slew-check` |
| Clock inversions | an even count from the port at every clock pin | 9,532 clock pins, none odd | 9,500, none odd | `make clock-inversion-check` |
| Clock power | at most 17 mW | 15.10 mW | 15.00 mW | sign-off `goals` |
| Total power | at most 131.6 mW | 115.19 mW | 114.87 mW | sign-off `goals` |
| Four-code block | at most 3,600 cycles | 2,625 cycles (two lanes) | 2,625 cycles | testbench workload |
| Lags owned by two codes | 0 | 0 | 0 | testbench workload |
| Static IR drop, 8 mW per 512x32 and 6 mW per 256x32 macro | at most 3% per rail | 0.25% (fed at both ends of every met5 strap) | 0.25% | sign-off |
| Hold buffers | under 8% of cell area | 0.74% | 0.70% | `make hold-share-check` |
| Banned masters | 0 in every stage's netlist | 0 in synthesis and every layout stage | 0 | `make check-cells` |
| Starting utilization, spares included | 48% | 48.40% (464 spare cells, 3,283 um2) | 48.10% (no spares) | `make check-floorplan` |
| Spare cells | 16 groups of 29 in their planned regions, tied by pin, don't-touch but the registers | 16 groups, 464 of 464 cells, 0 faults | (no spares) | `make spare-check` |
| Die area (outline fixed at RTL freeze) | at most 3,602,816 um2 | 3,602,815 um2 (2,178.56 by 1,653.76 um) | same outline | sign-off `goals` |
| Standard cells | about 37,000 | 35,389 after synthesis | 35,389 after synthesis | sign-off `size` |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| Antennas | none | none | none | sign-off |
| Slew and capacitance | Liberty's and the SDC's | none over at ss, tt and ff in both modes | none over | sign-off |
| Clock-pin slew at tt | at most 150 ps | 101.7 ps | 104.5 ps | sign-off |
| Clock gate enables | every load of a gated register under its gate's enable | no violation in the fourteen runs, every proof closed | no violation | `make gating-check` |
| Scan | eight chains, shift at 20 MHz | 1,188 flops in chains 0 to 6, 1,187 in chain 7 (32 spare registers among them), every chain shifts | 1,184 and 1,183, every chain shifts | `make scan-check` |
| Window peak interrupt | `irq` known after reset, the window peak runs pass | both runs pass; `irq` never unknown after reset | both runs pass | sign-off bench, `make reset-x-check` |
| Coverage and mutants | 90% lines and branches | 99.9% lines, 99.0% branches, mutants 96.7% and 90% caught | same | sign-off |

SRAM paths and the macro power rest on the SRAMs' typical-only views and are
estimates.

## Closed and open

Release 2.1 adds the spare groups to release 2.0 with no RTL change: synthesis
still gives 35,389 cells, and the outline, pins, pin order, macro placement,
power grid, constraints, clock gates, clock structure and cell list are
release 2.0's. The placement stage creates the groups after global placement
at planned points in both logic bands, ties them pin by pin (gate inputs low,
the registers' `D` low and `RESET_B` high, `CLK` on `clk`, `SCE` on the
scan-enable net, `SCD` on the chain) and marks all but the registers
don't-touch; every stage keeps all 464 with their ties. The ECO stage's clock
rounds were mended to converge with the 32 added sinks (run record *Release
2.1 runs*). The release note in doc/ says what 2.1, 2.0, 1.4, 1.3, 1.2, 1.1
and 1.0 changed; release 2.0 (run F18, commit b8b7fbf) is the release before
it.

Closed: every target in the table above, in one run. The sign-off command's
checks (setup and hold in both modes at every corner, slew, capacitance and
fanout, clock-pin slew at tt, antennas, DRC, LVS, routing, IR drop, the power
and die-area goals, structure, equivalence, gate simulation, coverage and
mutants) and the project's own (cell list in every stage, hold share,
floorplan, scan shift through all eight chains, four-state reset, clock slew,
clock inversions, clock targets, the one-lane bench, the gating check and the
spare check) all passed with the spares in, and none needed an entry for
them; `signoff/pending` is empty.

Open: nothing is listed. What the figures rest on: SRAM paths and the macro
power come from the SRAMs' typical-only views, so they are estimates; the skew
margin is 32 ps and the clock slew margin 10 ps; the worst hold path (+0.033
ns at ff) runs from a spare register's chain output into the next register's
scan input; the sign-off's unjudged `clock_skew_ns` figure reads 0.403 ns, a
different measure from the target's (every sink at ss with the late derate).
Three mutants survive; the verification plan shows that none of them is
visible at the ports. The metal-only change of release 2.2 is not made yet,
so the review's antenna finding for it (S3 of the spare review) stays open.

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
make signoff THREADS=4  # every stage from synthesis to GDS and the ECO stage, the views, the sign-off command and the project's own checks
make views         # GDS, LEF, Liberty by mode and corner, netlists with and without supply pins, SPEF, block and interface SDCs in build/views/
make clock-slew-check    # clock-network slew at every pin, corner and mode; never counted as open
make clock-inversion-check  # an even count of inversions from each clock port to every clock pin; never counted as open
make clock-target-check  # clk insertion delay and skew at ss against the targets
make clock-check-cts     # both on the clock tree stage's estimate
make clock-budget  # the stage-by-stage budget of the clk tree from the Liberty, against its targets
make clock-report  # levels, cells, leaves, sinks by band and tap, macro pins, and clock power by level of the clk tree
make gating-check        # every clock gate's enable against the loads of its registers
make spare-check   # every spare group in its planned region, tied by pin, marked and of its master, on the final stage
make route-probe   # the clock tree stage and the first global route of a placement draw, for the seed sweep
make bench         # the testbench, coverage and mutants through the sign-off command
make bench-four-state  # the twelve locked runs and the two window peak runs in the four-state simulator
make bench-one-lane    # every run on a one-lane copy of the top
```

`make test` is the test command that `.ci/run` calls; it takes about nine
minutes with eight threads. `make signoff` took 58 minutes on four
threads in run F19, and the release bars another 36. The figures
above come from four threads, and the thread count is kept so that runs repeat:
run F17 rebuilt run F14's commit and gave every figure equal, and run F19
repeated run SP6's clock rounds exactly. Commit b8b7fbf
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
| `eco/` | the change scripts of the flow's ECO stage (the clock balance and slew repair on its extraction) and the list of spares that a metal-only change has used |
| `scripts/` | cell list, floorplan, scan shift, hold share, clock tree, clock budget, clock inversion and spare checks, congestion and spare maps |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes, verification plan, design review, release note |
| `runs/` | table and records of the runs that decided something, sign-off figures by run |
