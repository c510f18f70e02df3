# Oranmore-DPD predistorter macro

`dpd` is the pulse-to-pulse transmit predistorter of one weather-radar exciter channel, a hard macro on IHP SG13G2 at 115.2 MHz, placed four times in an abutted row. It plays a stored waveform, multiplies each sample by a complex gain looked up by amplitude and time in the pulse, captures the amplifier feedback and adapts the table between pulses. Eight time bins, 46,551 logic cells and six SRAMs.

![layout](runs/layout.png)

**Release 1.1** is the database `8_fill`: the ECO round's result with decap cells and fill on every layer from Activ to TopMetal1, built by the flow, the ECO round and the fill stage of commit `ef22874`. From a clean checkout of `ef22874`, `make signoff` rebuilt it from an empty build folder in 265 minutes; the whole sign-off, now with the kit's density rules, ended SIGNOFF OPEN: 29 checks passed, the only failing item is on the pending list, and every own check passed. Then `signoff run signoff/dpd.toml --release` in the same checkout: SIGNOFF FAIL, 30 checks passed and `drc` failed on TM2.c alone, since no item may be open at a release (record in `runs/release_1_1.rst`). The one open item is the kit's global TopMetal2 density (TM2.c), listed in `signoff/pending`: TopMetal2 belongs to the chip, and the block draws nothing on it. An earlier clean run of `6d9719b`, which differs from `ef22874` only in documents, built the same `8_fill.odb` (SHA-256 `975c672408cf315d`) and ended the same way.

**Toward release 1.2** (not yet released): the RTL now stops each unit's clock while it is idle (96.1% of the registers behind a gate, 72.3% before), the memories' read and write enables are low between accesses, the clock tree has `sg13g2_buf_8` leaves, and the ECO round's second hold repair counts from sign-off's port reference at fast. The function, pins, abstract, outline and limits are those of 1.1. A working build of commit `4c5d800` (RTL of `bc628ee`) through the ECO round and fill gave, on its `8_fill`, the command's timing, power and IR checks and every own check passing, but no whole sign-off run has been made on it yet (`runs/power.rst`). The layout picture is of that build.

| power at typical, `signoff ... --only power` | release 1.1 | `4c5d800` build | change |
|---|---|---|---|
| pulse train (four 1,024-sample pulses at the shortest interval) | 50.455 mW | 36.785 mW | -27.1% (target at least -15%) |
| idle (loaded, both clocks running, no pulse or frame) | 17.663 mW | 3.871 mW | -78.1% (target at least -50%) |
| older workload (mostly ring traffic) | 19.480 mW | 6.075 mW | -68.8% |

| figure on the `4c5d800` build | value |
|---|---|
| setup func slow; hold func fast; shift setup / hold | +0.636 ns; +0.052 ns; +1.175 / +0.052 ns |
| clock insertion at slow, min to max; skew (own check on the command's SPEF) | 2.049 to 2.317 ns; 0.268 ns |
| clock-pin slew, typical; port skew | 88.2 ps; 0.101 ns |
| static IR drop at the pulse train's power | 0.034% VDD, 0.017% VSS |
| coverage lines / branches; mutants all / control | 99.7% / 98.9%; 28 of 30 / 19 of 20 (RTL of `bc628ee`) |

**Release 1.0** (the database `7_eco`, no fill below TopMetal1) was signed off from a clean checkout of `e6905f1` (`make signoff`, SIGNOFF PASS) and `aaf42bb` (`--release`, SIGNOFF PASS), without density rules (`runs/release.rst`). It stays buildable from those commits.

What changed from 1.0 to 1.1: the ECO round repairs hold a second time on the extraction of its routed result (`runs/eco_hold.rst`); the fill stage (`make fill`) adds 67,929 decap cells, Metal1 to Metal5 fill in the database and Activ and GatPoly fill in the GDS (`runs/fill.rst`); every whole run judges density, and an own check runs the density rules on two abutted copies; the views come from `8_fill`; `make formal` proves mutant 23 in shift mode (from its third cycle) and mutant 29 on the whole block (`runs/mutant_survivors.rst`). The RTL, the netlist's function, the pins and the outline are those of 1.0.

The RTL was frozen at commit `469786c`, and the outline with it; the clock gating of release 1.2 changes no port, pin or function, and the outline stays: die 1,946.88 x 1,297.92 um = **2,526,894 um2**, from 53% starting utilization on the frozen netlist at 1.5:1 (derivation in the specification, section Floorplan, RTL freeze and frozen outline). The sign-off configuration holds it as a goal.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, func, slow, 5% OCV | slack >= 0 | +0.502 ns | release 1.1 |
| hold, func, fast | slack >= 0 | +0.042 ns | release 1.1 |
| scan shift setup (slow) and hold (fast) | slack >= 0 | +1.026 ns, +0.042 ns | release 1.1 |
| clock insertion, slow, flops and memories | <= 2.7 ns | 2.160 ns max (1.833 min); typical 1.170 to 1.381, fast 0.802 to 0.960 | own checks on the command's SPEF |
| clock skew, slow, flops and memories | <= 0.6 ns | 0.328 ns | own checks on the command's SPEF |
| clock-pin slew, typical | <= 150 ps | 84.6 ps | release 1.1 |
| port registers from the mean arrival, core_clk, slow | <= 0.5 ns | 0.137 ns | release 1.1 |
| static IR drop per rail | <= 3% (block goal 1.5%) | 0.027% | release 1.1 |
| power on the workload, typical | | 19.48 mW | release 1.1 |
| DRC (kit deck), routing, antennas, LVS | clean | clean | release 1.1 |
| density (kit deck), block alone | Activ 35-55%, Metal1-5 35-60%, TopMetal1 25-70% | Activ 38.6%, Metal1-5 37.3% to 48.8%, TopMetal1 56.9%; TopMetal2 0% (pending, the chip's layer) | release 1.1, fill stage report |
| density, windows across the seam of two copies | 25-65% Activ, 25-75% metal | Activ 38.6-40.2%, Metal1-5 38.0% to 54.0% | own checks |
| die area | <= 2,526,895 um2 (goal) | 2,526,894 um2 | release 1.1 |
| throughput | 1 cycle per sample | 1.0 | bench workload |
| update after last capture | <= N + 32*TIME_BINS + 128 | 1,211 of 1,408 cycles | bench workload |
| drive latency | <= 15, fixed | 14, spread 0 | bench workload |
| utilization | 53% at the floorplan | 53.00% start, 57.7% final | `make check-floorplan`, release 1.1 |
| coverage lines / branches | >= 90% | 99.7% / 99.2% | release 1.1 |
| mutants all / control | >= 85% / 70% | 28 of 30 / 19 of 20 | release 1.1 |
| Liberty views against flat extracted timing | within 50 ps | 1.0 ps worst (slow, typical, fast) | own checks |
| two abutted instances, tbus and ring | slack >= 0 | setup +4.913 ns (slow), hold +0.785 ns (fast) | own checks, on the committed views |
| seam DRC of two abutted GDS copies | no new marker | none | own checks |
| scan shift through all 8 chains | pattern out | 8 of 8 | own checks |
| four-state simulation after reset | no unknown control output | none | own checks |
| abstract against GDS and database | equal | equal | own checks (`make check-lef`) |

The table above gives release 1.1: its figures come from the release 1.1 run at commit `ef22874` (`make signoff` and the own checks it runs, then `--release`), and the bench figures from the RTL of `469786c`, equal on the RTL of `bc628ee`. The two tables before it give the `4c5d800` build, and power before and after. The power row above is the older workload's.

## Closed and open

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

Open, and known weaknesses:
- TopMetal2 density (TM2.c) fails for the block alone, which draws nothing on the chip's layer. It stands in `signoff/pending` as a 'tool:' row: the command's density run takes every rule of the kit's deck whatever `routing.top_layer` and `routing.top_supply_layer` say. `make check-lef` stands in for it (no shape on TopMetal2 in any datatype of the GDS and none in the abstract; planted fault `chip_layer_shape`); so the whole run ends SIGNOFF OPEN, not PASS, and the release bar, under which nothing may be open, is not met: the release run ends SIGNOFF FAIL on that item alone. Release 1.1 is not signed off by the command.
- Hold at fast is +0.042 ns in release 1.1, on `fb_q` port paths, below the ECO round's 0.05 ns margin. The round now learns sign-off's port reference from a session of the fast corner alone and raises its margin by the difference (`runs/eco_hold.rst`); the `4c5d800` build has +0.052 ns in the command's timing, not yet in a whole run.
- Neither extraction counts fill. With every fill rectangle tied to ground, the upper bound, setup at slow falls from +0.502 ns to +0.206 ns and fast hold from +0.052 to +0.051 ns in the flow's timing; the floating share is not measured (`runs/fill.rst`).
- Density stays short of the 45% aim on Activ (38.6%), Metal1 (39.7%), Metal2 (37.3%), Metal3 (38.7%) and Metal5 (41.5%): the rows are full of cells, and the free space between wires is narrow (`runs/fill.rst`).
- Mutant 23 in shift mode is equal only from the third cycle of the mode, and the proof models the flops loading their functional inputs, not the scan chains; mutant 19 is caught only because the simulation has no delays (`runs/mutant_survivors.rst`).
- Capture cycles (`scan_mode` 1, `scan_en` 0) and changes of `scan_en` and `scan_mode` are timed in no mode.
- The four-state simulation leaves out `scan_out`: the chains end on data registers, which are unknown until loaded.
- Release 1.2 is not made: the `4c5d800` build has had no whole `make signoff` from a clean checkout and no `--release` run, so its drc, lvs, routing, density, faults and record are not yet judged.
- The clock tree still balances with the tree builder's delay buffers on the ungated branch, now 86 registers and the memories' clock pins; at idle that branch's 111 buffers draw 2.65 of the 3.87 mW. A tree without padding (gates copied lower in the tree with a buffer behind each) was not reached (`runs/clock_tree_power.rst`).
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
- Model cases: `python3 model/gen_cases.py` (the bench's twelve runs start with `pulse_train` and `idle`; the older `workload` runs as an extra bench)
- Notes for chip integration (row, clocks, resets, scan, power, fill and density, views): `doc/integration.rst`
- Formal proofs of the mutants that the bench cannot reach: `make formal`

Flow stages redo only when their inputs' content changes (a stamp beside each database). Threads are pinned by `THREADS` (default 8), so a rebuild repeats exactly.
