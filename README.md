# Oranmore-DPD predistorter macro

`dpd` is the pulse-to-pulse transmit predistorter of one weather-radar exciter channel, a hard macro on IHP SG13G2 at 115.2 MHz, placed four times in an abutted row. It plays a stored waveform, multiplies each sample by a complex gain looked up by amplitude and time in the pulse, captures the amplifier feedback and adapts the table between pulses. Eight time bins, 46,832 logic cells (release 1.2) and six SRAMs. `dpd32` is the same block at 32 time bins, with two-port 512x32 table banks, built from the same RTL and scripts as a second level (`make ... LEVEL=dpd32`).

![layout](runs/layout.png)

## State at this commit

`dpd` stays as released in 1.2 (below). The RTL now sets the time-bin count in each level's top: `dpd`'s synthesized netlist is proved equal to release 1.2's (`make check-released-netlist`), and its rebuild on the two-level flow gives release 1.2's DEF at every stage, its GDS apart from date records, its picture and its views apart from the source commit line (`runs/dpd_two_levels.rst`). Its whole sign-off was not run again at this commit.

`dpd32` (release 1.3 in progress) has its RTL and outline frozen at `0cfa19d`, and has been built to its filled database and views and judged by one whole sign-off run (`make signoff LEVEL=dpd32` at `a1475fb`, on the database of `c1f6c3e`'s flow; record `runs/dpd32_signoff.rst`). That run ended SIGNOFF FAIL: every check passed (bench, slack, power, IR, LVS, routing, gate-level simulation, RTL equivalence, mutants and all nine planted faults among them) except `electrical` (the tree builder left the root of one gated clock's H-tree driving 16 buffers, limit 8), `clocks` (151.7 ps of slew at typical on two pins of a sparse free-register leaf net, limit 150 ps), `drc` on TM2.c alone (now a 'tool:' row for `dpd32` too) and `record` (no row until the release run writes one). The ECO round of `183fdbe` twins such clock buffers; on `dpd32` it twinned three, and `dpd`'s round is unchanged byte for byte. The whole run on that database was started and stopped before it finished, so the two failures are not yet seen to clear; the own checks, the idle and older-workload power, the strap currents and the release run are still to come. The committed `dpd32` views come from the database before the twins, and `dpd`'s views name the sources' commit `f8c5f70`: both must be written again from `183fdbe` before a whole run's `rebuilt` check can pass.

| `dpd32` target | limit | measured | run |
|---|---|---|---|
| logic cells after synthesis | <= 110,000 (ceiling) | 62,856, 8,845 flops | synthesis of `0cfa19d` (`runs/dpd32_synthesis.rst`) |
| die area | <= 3,311,225 um2 (goal, frozen) | 2,228.64 x 1,485.76 um = 3,311,224 um2 | floorplan of `0cfa19d` |
| utilization | 53% at the floorplan | 52.99% start, 58.32% routed | flow reports |
| core clock setup, func, slow | slack >= 0 | +0.156 ns | whole run on the database of `c1f6c3e` |
| hold, func, fast | slack >= 0 | +0.041 ns (round's margin 0.05 ns) | same run |
| clock insertion / skew, slow | <= 2.7 / 0.6 ns | 2.668 / 0.382 ns, flow's extraction (2.617 / 0.331 before the twins) | `7_eco` report of `183fdbe`; own check on the command's SPEF not run |
| clock-pin slew, typical | <= 150 ps | 151.7 ps (fail) before the twins; not yet measured after | whole run on the database of `c1f6c3e` |
| clock buffer fanout | <= 8 | 16 (fail) before the twins; 8 after by construction, not yet measured by the command | same run; `7_eco` log of `183fdbe` |
| power, typical, pulse train | | 36.3 mW (idle and older workload not measured) | same run |
| static IR drop per rail | <= 3% | 0.039% VDD, 0.030% VSS | same run |
| routing | no overflow, no DRC | 0 overflow, 0 violations | global and detailed route |
| scan chains | every flop | 7 chains of 1,130 to 1,131 on core_clk, 1 of 929 on ring_clk | placement |
| throughput | 1 cycle per sample | 1.0 | bench at 32 bins |
| update after last capture, all 32 bins reached | <= 1,024 + 1,024 + 128 = 2,176 | 1,619 | bench at 32 bins |
| drive latency | <= 15, fixed | 14, spread 0 | bench at 32 bins |
| coverage lines / branches | >= 90% | 99.73% / 98.94% | `signoff run signoff/dpd32.toml --only ...,coverage,mutants` on `0cfa19d` |
| mutants all / control | >= 85% / 70% | 28 of 30 / 18 of 20; survivors 24, 29, 92, 108 proved equal | same run, `make formal` |

The ECO round, on the command's extraction of the routed database, repaired setup from -0.580 to +0.131 ns and fast hold from -0.052 to +0.050 ns; its database then gave +0.156 ns setup and +0.041 ns fast hold at sign-off, below the round's 0.05 ns hold margin, so that margin is not carried to sign-off on `dpd32` (listed miss). The fill reached the same densities as at 8 bins (Activ and Metal1, 2, 3, 5 short of the 45% aim). The figures of this section come from the runs named in the table, on 8 threads; they are not the release's. The picture of the routed `dpd32` is `runs/layout_dpd32.png`.

## Release 1.2 of `dpd`

**Release 1.2** is the database `8_fill` built from commit `db01e63`: the RTL of `bc628ee`, which stops each unit's clock while it is idle (96.1% of the registers behind a gate, 72.3% in 1.1) and keeps the memories' read and write enables low between accesses; a clock tree with `sg13g2_buf_8` leaves; an ECO round whose second hold repair counts from sign-off's port reference at fast; and fill from Activ to TopMetal1. The function, pins, abstract, outline and limits are those of 1.1. From a clean checkout of `db01e63` with an empty build folder, the flow and views took 74 minutes on 8 threads, and `make signoff SIGNOFF_FLAGS=--record THREADS=12` then 91 minutes: the whole sign-off ended SIGNOFF OPEN with 30 checks passed and one failing item, TopMetal2 density (TM2.c), which is on the pending list as a 'tool:' row; every own check passed. Then `signoff run signoff/dpd.toml --release` in the same checkout: SIGNOFF FAIL, 31 checks passed and `drc` failed on TM2.c alone, since no item may be open at a release; the record's 25 figures equal the whole run's (record in `runs/release_1_2.rst`). The build repeated the earlier working build of `4c5d800`: the same views byte for byte and the same figures.

| power at typical, `signoff` `power` check | release 1.1 | release 1.2 | change |
|---|---|---|---|
| pulse train (four 1,024-sample pulses at the shortest interval) | 50.455 mW | 36.785 mW | -27.1% (target at least -15%) |
| idle (loaded, both clocks running, no pulse or frame) | 17.663 mW | 3.871 mW | -78.1% (target at least -50%) |
| older workload (mostly ring traffic) | 19.480 mW | 6.075 mW | -68.8% |

The release 1.1 column is release 1.1's database measured with release 1.2's cases and windows (`runs/power.rst`). The pulse train is the sign-off workload: the whole run measures it, and `make power-cases` measures idle and the older workload.

**Release 1.1** (the database `8_fill` of commit `ef22874`: 1.0's layout with a second hold repair and fill on every layer) ended `make signoff` SIGNOFF OPEN on TM2.c alone and `--release` SIGNOFF FAIL on that item alone (`runs/release_1_1.rst`). **Release 1.0** (the database `7_eco`, no fill below TopMetal1) was signed off from a clean checkout of `e6905f1` (`make signoff`, SIGNOFF PASS) and `aaf42bb` (`--release`, SIGNOFF PASS), without density rules (`runs/release.rst`). Both stay buildable from their commits.

What changed from 1.1 to 1.2: the operating cases `pulse_train` and `idle` and the power runs on them (`runs/power.rst`); the clock gates and memory enables in the RTL; the clock tree's leaf buffers (`runs/clock_tree_power.rst`); the ECO round's hold margin carried to sign-off's port reference (`runs/eco_hold.rst`); TM2.c as a 'tool:' row, with `make check-lef` judging every datatype of TopMetal2; the views from the new database; the strap currents at the pulse train's power (`make strap-currents`). From 1.0 to 1.1: a second hold repair in the ECO round, the fill stage, density in every whole run, and formal proofs of mutants 23 and 29 (`runs/release_1_1.rst`).

The RTL was frozen at commit `469786c`, and the outline with it; the clock gating of release 1.2 changes no port, pin or function, and the outline stays: die 1,946.88 x 1,297.92 um = **2,526,894 um2**, from 53% starting utilization on the frozen netlist at 1.5:1 (derivation in the specification, section Floorplan, RTL freeze and frozen outline). The sign-off configuration holds it as a goal.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, func, slow, 5% OCV | slack >= 0 | +0.636 ns | release 1.2 |
| hold, func, fast | slack >= 0 | +0.052 ns | release 1.2 |
| scan shift setup (slow) and hold (fast) | slack >= 0 | +1.175 ns, +0.052 ns | release 1.2 |
| clock insertion, slow, flops and memories | <= 2.7 ns | 2.317 ns max (2.049 min); typical 1.297 to 1.468, fast 0.887 to 1.009 | own checks of 1.2 on the command's SPEF |
| clock skew, slow, flops and memories | <= 0.6 ns | 0.268 ns | own checks of 1.2 on the command's SPEF |
| clock-pin slew, typical | <= 150 ps | 88.2 ps | release 1.2 |
| port registers from the mean arrival, core_clk, slow | <= 0.5 ns | 0.101 ns | release 1.2 |
| static IR drop per rail, at the pulse train's power | <= 3% (block goal 1.5%) | 0.034% VDD, 0.017% VSS | release 1.2 |
| power, typical | | 36.785 mW pulse train, 3.871 mW idle, 6.075 mW older workload | release 1.2, `make power-cases` |
| DRC (kit deck), routing, antennas, LVS | clean | clean | release 1.2 |
| density (kit deck), block alone | Activ 35-55%, Metal1-5 35-60%, TopMetal1 25-70% | Activ 38.5%, Metal1-5 37.3% to 48.6%, TopMetal1 passes; TopMetal2 0% (pending, the chip's layer) | release 1.2, fill stage report |
| density, windows across the seam of two copies | 25-65% Activ, 25-75% metal | Activ 38.5-40.2%, Metal1-5 38.6% to 53.7% | own checks of 1.2 |
| die area | <= 2,526,895 um2 (goal) | 2,526,894 um2 | release 1.2 |
| throughput | 1 cycle per sample | 1.0 | bench, release 1.2 |
| update after last capture | <= N + 32*TIME_BINS + 128 | 1,211 of 1,408 cycles | bench, release 1.2 |
| drive latency | <= 15, fixed | 14, spread 0 | bench, release 1.2 |
| utilization | 53% at the floorplan | 53.02% start, 57.2% final | `make check-floorplan`, release 1.2 |
| coverage lines / branches | >= 90% | 99.7% / 98.9% | release 1.2 |
| mutants all / control | >= 85% / 70% | 28 of 30 / 19 of 20 | release 1.2 |
| Liberty views against flat extracted timing | within 50 ps | 0.8 ps worst (slow, typical), 0.7 ps (fast) | own checks of 1.2 |
| two abutted instances, tbus and ring | slack >= 0 | setup +4.864 ns (slow), hold +0.617 ns (fast) | own checks of 1.2, on the committed views |
| seam DRC of two abutted GDS copies | no new marker | none | own checks of 1.2 |
| scan shift through all 8 chains | pattern out | 8 of 8 | own checks of 1.2 |
| four-state simulation after reset | no unknown control output | none | own checks of 1.2 |
| abstract against GDS and database | equal | equal | own checks of 1.2 (`make check-lef`) |

Every figure in this table comes from the release 1.2 run of commit `db01e63`: the whole sign-off of `make signoff` (release 1.2), the own checks and power cases it runs after it (own checks of 1.2), and the fill stage's report of the same build. The figures of releases 1.0 and 1.1 are in their records (`runs/release.rst`, `runs/release_1_1.rst`).

## Closed and open

`dpd32`, release 1.3 in progress:
- Closed: one RTL for both levels, the count set in each level's top and the 32-bin logic selected by it; the bench, the scan and four-state benches and the case generator serve both levels (32-bin cases in `tests/cases/dpd32`, with bin shifts chosen from the count); the 32-bin section of the specification and the design review's rows 32-D1 to 32-D3 and 32-R1, 32-R2; the droop estimator's changes above 16 bins, each with the placement report that called for it (`runs/dpd32_place.rst`); the RTL freeze and the outline, 2,228.64 x 1,485.76 um (3,311,224 um2, die-area goal in `signoff/dpd32_common.toml`); one flow for both levels; coverage 99.73% / 98.94% and mutants 28 of 30 / 18 of 20 by the command, with each of the four survivors proved equal in `make formal` (`runs/mutant_survivors.rst`).
- Open: the whole sign-off of `dpd32` and its own checks on the final database (floorplan, four-state, clock tree on the command's extraction, Liberty against flat timing, abutment, seam DRC and density, scan shift, abstract, strap currents), its planted faults and `[[rebuilt]]` views, power in the three cases and IR, the hand-off views and integration figures, and the release runs. The clock insertion of the routed database is 2.612 ns by the flow's extraction against the 2.7 ns limit, less margin than the plan's 2.4 ns aim, so the command's extraction decides it. The ECO round times the nets that it changes from placement trees on this level, since the stored guides of the global route stage can miss a pin (the round's fault, left as it is for `dpd`). Mutant 108's proof rests on the RTL's assertion that no error sample reaches the droop estimator once its sequence has started, which the bench checks in every run.
- `dpd`'s whole run at the release commit is still to be run on the rebuilt database.

`dpd`, release 1.2:

Closed:
- Specification, interface specification, review table and integration notes (`doc/`), bit-exact model and bench, full RTL, constraints for `func` and `shift`, flow to GDS with scan, clock tree, routing, an ECO round and fill, the project's own checks and their planted faults, the RTL freeze and the die area.
- Fill: decap cells in the rows and Metal1 to Metal5, Activ and GatPoly fill, kept out of the SRAMs' halo, the pin windows and 0.5 um from the die edge; the metal fill is in the database, where the routing trace checks it. Every density rule of the block passes but TopMetal2's, and the windows across the seam of two copies pass (`runs/fill.rst`).
- The flow times each corner with the command's capacitance factors (1.12 slow, 0.88 fast), and its routed report equals the command's within 1 ps on internal paths (`runs/flow_timing.rst`).
- The ECO round (`make eco`) repairs on the command's own SPEF of the routed database, routes the clock nets again, then repairs hold once more on its own extraction with the clock wires final and routes only the nets that changed (`runs/eco_signoff_spef.rst`, `runs/eco_hold.rst`).
- Clock insertion and skew are measured over every register and memory clock pin on the command's SPEF at slow, typical and fast (`runs/clock_figures.rst`).
- Every timing exception is accounted for by mode and constraint line, the shift mode holds both resets by case analysis, and each clock-to-clock bound says what it serves (`runs/exceptions.rst`).
- The eight `metal1_pin_Offgrid` notes of the seam DRC are a pin box of the kit's single-port SRAM 1 nm off the grid, inside the macros that sign-off takes as black boxes (`runs/seam_markers.rst`).
- Hand-off views: `make handoff` builds GDS, LEF, three Liberty views, netlist, the command's SPEF at three corners, the SDC of both modes at each corner, the pin order and checksums; LEF, Liberty and pin order are committed in `views/` and compared with every rebuild.
- Mutant 29 is proved equal on the whole block and mutant 23 in shift mode from the mode's third cycle, each with a task that must fail and does (`make formal`, `runs/mutant_survivors.rst`).
- Power by case: the pulse train at the shortest interval is the sign-off workload, idle and the older workload are measured beside it, and the clock power is split by gate, unit and kind (`runs/power.rst`). Both power targets of release 1.2 are met: pulse train -27.1% (at least -15%), idle -78.1% (at least -50%).
- The ECO round's hold margin is carried to sign-off's port reference at fast: release 1.2 has +0.052 ns fast hold in both modes, above the round's 0.05 ns base margin (`runs/eco_hold.rst`).
- Strap currents at the pulse train's power, summed from the whole run's IR solution (`make strap-currents`, `doc/integration.rst`).

Open, and known weaknesses:
- TopMetal2 density (TM2.c) fails for the block alone, which draws nothing on the chip's layer. It stands in `signoff/pending` as a 'tool:' row: the command's density run takes every rule of the kit's deck whatever `routing.top_layer` and `routing.top_supply_layer` say, and `signoff` 1.6d, tried again in the release 1.2 run, still does. `make check-lef` stands in for it (no shape on TopMetal2 in any datatype of the GDS and none in the abstract; planted fault `chip_layer_shape`); so the whole run ends SIGNOFF OPEN, not PASS, and the release bar, under which nothing may be open, is not met: the release runs of 1.1 and 1.2 end SIGNOFF FAIL on that item alone. Releases 1.1 and 1.2 are not signed off by the command.
- Neither extraction counts fill. With every fill rectangle tied to ground, the upper bound, setup at slow falls from +0.636 ns to +0.229 ns in the flow's timing on release 1.2's database, and fast hold moves from +0.053 to +0.059 ns; the floating share is not measured (`make fill-timing`, `runs/release_1_2.rst`, method in `runs/fill.rst`).
- Density stays short of the 45% aim on Activ (38.5%), Metal1 (39.7%), Metal2 (37.3%), Metal3 (38.8%) and Metal5 (41.1%): the rows are full of cells, and the free space between wires is narrow (`runs/fill.rst`, release 1.2 fill stage report).
- Mutant 23 in shift mode is equal only from the third cycle of the mode, and the proof models the flops loading their functional inputs, not the scan chains; mutant 19 is caught only because the simulation has no delays (`runs/mutant_survivors.rst`).
- Capture cycles (`scan_mode` 1, `scan_en` 0) and changes of `scan_en` and `scan_mode` are timed in no mode.
- The four-state simulation leaves out `scan_out`: the chains end on data registers, which are unknown until loaded.
- The clock tree still balances with the tree builder's delay buffers on the ungated branch, now 86 registers and the memories' clock pins; at idle that branch's 111 buffers draw 2.65 of the 3.87 mW. A tree without padding (gates copied lower in the tree with a buffer behind each, trials H and I) gave 0.82 to 0.94 ns skew and was not pursued; the trunk's non-default rule was not changed (`runs/clock_tree_power.rst`).
- Fast hold in release 1.2 is +0.052 ns, 1 ps below the 0.053 ns margin that the ECO round used on this build (0.05 ns and the 0.003 ns lead of sign-off's port reference).
- The memory wrappers load their output register only after a read, which equals loading every cycle because the kit's macro model changes its output only on a read; the macro's timing view does not say so.
- The row of four, the chip's clock tree, its TopMetal2 fill and an LVS of the abutted pins are left to the chip level (`doc/integration.rst`).

## Tools

The installed `signoff` command is the project's sign-off; only SIGNOFF PASS counts. Also OpenROAD, OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit.

## Use

- Test command (what CI runs): `make test`
- Build to GDS: `make final`; ECO round on the command's parasitics: `make eco`; fill, the signed-off database: `make fill`; timing of the filled layout with the fill floating and tied to ground: `make fill-timing`
- Whole sign-off and own checks, from a clean checkout: `make signoff` (`SIGNOFF_FLAGS=--record` writes the record); release: `signoff run signoff/dpd.toml --release` after it
- Hand-off from the signed-off database (`FINAL_ODB`, `FINAL_GDS`, `FINAL_NETLIST`): `make handoff` writes GDS, abstract LEF, Liberty at slow, typical and fast, netlist, the sign-off command's SPEF at the three corners, the SDC of `func` and `shift` at each corner as the command timed them, the pin order and `SHA256SUMS` into `build/dpd/handoff`
- Committed views: `views/` keeps the LEF, the three Liberty views and the pin order as generated, each naming its generator and source commit; `make committed-views` copies them from the build, and every whole run compares them with the rebuild (`[[rebuilt]]`)
- Own checks: `make own-checks` (floorplan, four-state simulation, clock tree, Liberty against flat timing, abutment timing on the committed views, seam DRC, the kit's density rules on two abutted copies, scan shift, abstract against GDS and database)
- Power in each case: the whole run measures the pulse train (`signoff/dpd.toml`); `make power-cases` measures idle and the older workload (`signoff/dpd_idle.toml`, `signoff/dpd_workload.toml`), and `scripts/power_parts.py` splits a run's clock power by gate, unit and kind
- Strap currents: `make strap-currents` sums each TopMetal1 strap's current from the whole run's IR solution and checks each rail's sum against the run's power
- Model cases: `python3 model/gen_cases.py` (the bench's twelve runs start with `pulse_train` and `idle`; the older `workload` runs as an extra bench)
- Cases of the 32-bin level `dpd32`: `python3 model/gen_cases.py --time-bins 32` writes them into `tests/cases/dpd32`, which the bench reads when it is built with the define `DPD32` (its design file and `signoff/dpd32.toml` give it); the scan shift and four-state scripts take `--top dpd32`
- Notes for chip integration (row, clocks, resets, scan, power, fill and density, views): `doc/integration.rst`
- Formal proofs of the mutants that the bench cannot reach, at both levels: `make formal` (about 51 minutes on two jobs)
- `dpd`'s netlist against release 1.2's, synthesized again from its commit: `make check-released-netlist` (about 20 minutes)

`LEVEL` selects the level, `dpd` by default: `make views LEVEL=dpd32` builds the 32-bin level in `build/dpd32`, with its pin file `flow/dpd32.pins`, its outline in `flow/levels/dpd32.tcl` and `signoff/dpd32.toml`. `make test` runs each level's function checks and placed flow.

Flow stages redo only when their inputs' content changes (a stamp beside each database). Threads are pinned by `THREADS` (default 8), so a rebuild repeats exactly.
