# Oranmore-DPD predistorter macro

`dpd` is the pulse-to-pulse transmit predistorter of one weather-radar exciter channel, a hard macro on IHP SG13G2 at 115.2 MHz, placed four times in an abutted row. It plays a stored waveform, multiplies each sample by a complex gain looked up by amplitude and time in the pulse, captures the amplifier feedback and adapts the table between pulses. Eight time bins, 46,832 logic cells (release 1.2) and six SRAMs. `dpd32` is the same block at 32 time bins, with two-port 512x32 table banks, built from the same RTL and scripts as a second level (`make ... LEVEL=dpd32`), released in 1.3 (`runs/layout_dpd32.png`).

![layout](runs/layout.png)

## State at this commit

Figures below come from the release 1.3 runs: `dpd32` built from `a0fceb3` in a clean checkout and judged at `5daa0ee`, and `dpd`'s whole run at `5daa0ee`. Later commits change records, documents and the README only.

`dpd` stays as released in 1.2 (below). The RTL now sets the time-bin count in each level's top: `dpd`'s synthesized netlist is proved equal to release 1.2's (`make check-released-netlist`), and its rebuild on the two-level flow gives release 1.2's DEF at every stage, its GDS apart from date records, its picture and its views apart from the source commit line (`runs/dpd_two_levels.rst`). `make signoff LEVEL=dpd THREADS=4` at `5daa0ee` ended SIGNOFF OPEN on TM2.c alone (31 passed, record 25 of 25 within 2% of 1.2's row), and every own check, power case and the strap currents passed with release 1.2's figures (`runs/release_1_3.rst`).

## Release 1.3: `dpd32`

**Release 1.3** is `dpd32`'s database `8_fill` built from commit `a0fceb3` (sources of `183fdbe`: RTL frozen at `0cfa19d`, and the ECO round that twins clock buffers over the fanout or slew limit) in a clean checkout with an empty build folder: `make views build/dpd32/layout.png LEVEL=dpd32 THREADS=10` (134 minutes), which repeated the working build's databases and views byte for byte. Then, at `5daa0ee` (its views committed), `make signoff LEVEL=dpd32 SIGNOFF_FLAGS=--record THREADS=14` (125 minutes): the whole sign-off ended SIGNOFF OPEN with 30 checks passed and one failing item, TopMetal2 density (TM2.c), the pending 'tool:' row as for `dpd`; every own check, the power cases and the strap currents passed. `signoff run signoff/dpd32.toml --release` in the same checkout: SIGNOFF FAIL, 31 passed and `drc` failed on TM2.c alone, since nothing may be open at a release; the record's 25 figures passed. So release 1.3 is not signed off by the command, for the same reason as 1.1 and 1.2 (record `runs/release_1_3.rst`, the first whole run and the clock buffer twins in `runs/dpd32_signoff.rst`).

| `dpd32` target | limit | measured | run |
|---|---|---|---|
| logic cells after synthesis | <= 110,000 (ceiling) | 62,856 own count (62,846 the command's), 8,845 flops | synthesis of `0cfa19d` (`runs/dpd32_synthesis.rst`); release 1.3 |
| die area | <= 3,311,225 um2 (goal, frozen) | 2,228.64 x 1,485.76 um = 3,311,224 um2 | release 1.3 |
| utilization | 53% at the floorplan | 52.99% start, 58.48% final | release 1.3 |
| core clock setup, func, slow, 5% OCV | slack >= 0 | +0.153 ns | release 1.3 |
| hold, func, fast | slack >= 0 | +0.041 ns (ECO round's margin 0.05 ns: listed miss) | release 1.3 |
| scan shift setup (slow) and hold (fast) | slack >= 0 | +0.805 ns, +0.050 ns | release 1.3 |
| clock insertion / skew over every sink, core_clk, slow | <= 2.7 / 0.6 ns | 2.668 (2.287 min) / 0.382 ns | own checks of 1.3 on the command's SPEF |
| clock-pin slew, typical | <= 150 ps | 111.6 ps | release 1.3 |
| clock buffer fanout | <= 8 | passes (electrical 19 of 19) | release 1.3 |
| port registers from the mean arrival, core_clk, slow | <= 0.5 ns | 0.109 ns | release 1.3 |
| power, typical | | 36.347 mW pulse train, 4.921 mW idle, 6.242 mW older workload; 97.2% of registers behind a clock gate | release 1.3, `make power-cases` |
| static IR drop per rail, at the pulse train's power | <= 3% (block goal 1.5%) | 0.039% VDD, 0.030% VSS | release 1.3 |
| DRC (kit deck), routing, antennas, LVS | clean | clean; density passes but TopMetal2 (pending) | release 1.3 |
| density, block alone | Activ 35-55%, Metal1-5 35-60% | Activ 38.99%, Metal1-5 36.53% to 46.80% | fill stage report of 1.3 |
| density, windows across the seam of two copies | 25-65% Activ, 25-75% metal | Activ 37.92-40.40%, Metal1-5 35.08% to 52.01% | own checks of 1.3 |
| throughput | 1 cycle per sample | 1.0 | bench, release 1.3 |
| update after last capture, all 32 bins reached | <= 1,024 + 1,024 + 128 = 2,176 | 1,619 | bench, release 1.3 |
| drive latency | <= 15, fixed | 14, spread 0 | bench, release 1.3 |
| coverage lines / branches | >= 90% | 99.73% / 98.94% | release 1.3 |
| mutants all / control | >= 85% / 70% | 28 of 30 / 18 of 20; survivors 24, 29, 92, 108 proved equal by `make formal` | release 1.3 |
| Liberty views against flat extracted timing | within 50 ps | 0.8 ps worst (slow, typical), 0.7 ps (fast) | own checks of 1.3 |
| two abutted instances, tbus and ring | slack >= 0 | setup +4.834 ns (slow), hold +0.816 ns (fast) | own checks of 1.3, on the committed views |
| seam DRC of two abutted GDS copies | no new marker | none | own checks of 1.3 |
| scan shift through all 8 chains | pattern out | 8 of 8 (7 of 1,130 to 1,131 flops, 1 of 929) | own checks of 1.3 |
| four-state simulation after reset | no unknown control output | none | own checks of 1.3 |
| abstract against GDS and database | equal | equal; nothing on TopMetal2 | own checks of 1.3 (`make check-lef LEVEL=dpd32`) |
| planted faults | each fails its check | 9 of 9 | release 1.3 |

"Release 1.3" is the whole sign-off of `make signoff LEVEL=dpd32` at `5daa0ee` on the database of `a0fceb3`; "own checks of 1.3" and the power cases are the targets it runs after it in the same checkout. The hand-off set (`make handoff LEVEL=dpd32`) and its checksums are listed in `runs/release_1_3.rst`.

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

`dpd32`, release 1.3:
- Closed: one RTL for both levels, the count set in each level's top and the 32-bin logic selected by it; the bench, the scan and four-state benches and the case generator serve both levels (32-bin cases in `tests/cases/dpd32`, with bin shifts chosen from the count); the 32-bin section of the specification and the design review's rows 32-D1 to 32-D3 and 32-R1 to 32-R3; the droop estimator's changes above 16 bins, each with the placement report that called for it (`runs/dpd32_place.rst`); the RTL freeze and the outline (die-area goal in `signoff/dpd32_common.toml`); one flow for both levels, each in its own build folder; the full flow with scan, clock gating, clock tree, routing, ECO round and fill; the whole sign-off (SIGNOFF OPEN on TM2.c alone) and every own check on the released database; power in three cases, IR and strap currents; the hand-off views, committed in `views/` and compared with every rebuild; coverage and mutants, with each of the four survivors proved equal in `make formal` (`runs/mutant_survivors.rst`).
- Open: the release bars end SIGNOFF FAIL on TM2.c alone (the 'tool:' row below), so `dpd32` is not signed off by the command. Fast hold in `func` is +0.041 ns, above zero but below the ECO round's 0.05 ns margin, so the margin is not carried to sign-off at this level (listed miss). Clock insertion at slow is 2.668 ns, 32 ps inside the 2.7 ns limit and short of the plan's 2.4 ns aim. Fill leaves Activ and Metal1, 2, 3 and 5 short of the 45% aim, as at 8 bins. `make fill-timing` was not run on `dpd32`. The ECO round times the nets that it changes from placement trees on this level, since the stored guides of the global route stage can miss a pin (the round's fault, left as it is for `dpd`). Mutant 108's proof rests on the RTL's assertion that no error sample reaches the droop estimator once its sequence has started, which the bench checks in every run. A clean build of `c1f6c3e` on 8 threads differed from the working build at the clock tree's balance step by 1 to 2 ps; the release build of `a0fceb3` did not, and the cause is not traced (`runs/dpd32_signoff.rst`).
- Both levels: the bench judges an answer near a core reset by its status byte alone, fetches included. The interface specification's Resets section also lets a fetch be answered RESET when its first data byte lies in the window and its status byte does not, and the bench would call that answer a failure. No bench run has failed on it. The bench was not changed, so this is a listed weakness.
- Both levels: the command's `rtl` check rests 18 of 27,948 compare points of `dpd32` (17 of 19,586 of `dpd`), all in the ring crossing's queue storage, on 20,000 random cycles rather than a proof (its note), and compares with `scan_en` and `scan_mode` at 0 only.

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
- TopMetal2 density (TM2.c) fails for the block alone, which draws nothing on the chip's layer. It stands in `signoff/pending` as a 'tool:' row: the command's density run takes every rule of the kit's deck whatever `routing.top_layer` and `routing.top_supply_layer` say, and `signoff` 1.6d, tried again in the release 1.3 runs of both levels and on a rebuild of `dpd` at `26aec97` (`runs/release_1_3.rst`), still does (`signoff/pending` holds the same row for `dpd32`). `make check-lef` (with `LEVEL=dpd32` for the 32-bin level) stands in for it (no shape on TopMetal2 in any datatype of the GDS and none in the abstract; planted fault `chip_layer_shape`); so the whole run ends SIGNOFF OPEN, not PASS, and the release bar, under which nothing may be open, is not met: the release runs of 1.1, 1.2 and 1.3 end SIGNOFF FAIL on that item alone. Releases 1.1, 1.2 and 1.3 are not signed off by the command.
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
- Whole sign-off and own checks, from a clean checkout: `make signoff` (`SIGNOFF_FLAGS=--record` writes the record); release: `signoff run signoff/dpd.toml --release` after it (`signoff/dpd32.toml` with `LEVEL=dpd32`)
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
