# Oranmore-DPD predistorter macro

`dpd` is the pulse-to-pulse transmit predistorter of one weather-radar exciter channel, a hard macro on IHP SG13G2 at 115.2 MHz, placed four times in an abutted row. It plays a stored waveform, multiplies each sample by a complex gain looked up by amplitude and time in the pulse, captures the amplifier feedback and adapts the table between pulses. Eight time bins, 46,551 logic cells and six SRAMs.

![layout](runs/layout.png)

**Release 1.0 is signed off.** It is the database `7_eco` that the flow and the ECO round of commit `e294cc0` build. From a clean checkout of commit `e6905f1`, `make signoff` rebuilt it from an empty build folder in 85 minutes, the whole sign-off ended SIGNOFF PASS and every own check passed. The same checkout, brought to commit `aaf42bb` (the bench merge, views rewritten from the same database), then gave SIGNOFF PASS in `signoff run signoff/dpd.toml --release` (record in `runs/release.rst`). No item is pending, so the repository has no `signoff/pending` list.

The RTL is frozen as of commit `469786c`, and the outline with it: die 1,946.88 x 1,297.92 um = **2,526,894 um2**, from 53% starting utilization on the frozen netlist at 1.5:1 (derivation in the specification, section Floorplan, RTL freeze and frozen outline). The sign-off configuration holds it as a goal.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, func, slow, 5% OCV | slack >= 0 | +0.502 ns | release run |
| hold, func, fast | slack >= 0 | +0.038 ns | release run |
| scan shift setup (slow) and hold (fast) | slack >= 0 | +1.026 ns, +0.038 ns | release run |
| clock insertion, slow, flops and memories | <= 2.7 ns | 2.160 ns max (1.833 min); typical 1.170 to 1.381, fast 0.802 to 0.960 | own checks on the command's SPEF |
| clock skew, slow, flops and memories | <= 0.6 ns | 0.327 ns | own checks on the command's SPEF |
| clock-pin slew, typical | <= 150 ps | 84.6 ps | release run |
| port registers from the mean arrival, core_clk, slow | <= 0.5 ns | 0.137 ns | release run |
| static IR drop per rail | <= 3% (block goal 1.5%) | 0.028% | release run |
| power on the workload, typical | | 19.43 mW | release run |
| DRC (kit deck), routing, antennas, LVS | clean | clean | release run |
| die area | <= 2,526,895 um2 (goal) | 2,526,894 um2 | release run |
| throughput | 1 cycle per sample | 1.0 | bench workload |
| update after last capture | <= N + 32*TIME_BINS + 128 | 1,211 of 1,408 cycles | bench workload |
| drive latency | <= 15, fixed | 14, spread 0 | bench workload |
| utilization | 53% at the floorplan | 53.00% start, 57.7% final | `make check-floorplan`, release run |
| coverage lines / branches | >= 90% | 99.7% / 99.2% | release run |
| mutants all / control | >= 85% / 70% | 28 of 30 / 19 of 20 | release run |
| Liberty views against flat extracted timing | within 50 ps | 1.0 ps worst (slow, typical, fast) | own checks |
| two abutted instances, tbus and ring | slack >= 0 | setup +4.913 ns (slow), hold +0.785 ns (fast) | own checks, on the committed views |
| seam DRC of two abutted GDS copies | no new marker | none | own checks |
| scan shift through all 8 chains | pattern out | 8 of 8 | own checks |
| four-state simulation after reset | no unknown control output | none | own checks |
| abstract against GDS and database | equal | equal | own checks (`make check-lef`) |

Figures come from the release run: `make signoff` and the own checks it runs at commit `e6905f1`, then `--release` at `aaf42bb`. They equal those of sign-off run 5 on the working build, on the same database. The bench figures come from the frozen RTL (`469786c`); the bench of `ee72fdf` gave the same figures and the mutant scores above.

## Closed and open

Closed:
- Specification, interface specification, review table and integration notes (`doc/`), bit-exact model and bench, full RTL, constraints for `func` and `shift`, flow to GDS with scan, clock tree, routing, fill and an ECO round, the project's own checks and their planted faults, the RTL freeze and the die area.
- The flow times each corner with the command's capacitance factors (1.12 slow, 0.88 fast), and its routed report equals the command's within 1 ps (`runs/flow_timing.rst`). Setup at slow rose from +0.029 ns to +0.502 ns.
- The ECO round (`make eco`) repairs on the command's own SPEF of the routed database and is the signed-off database. It mended two hold misses at fast and two SRAM outputs over their 64 fF limit (`runs/eco_signoff_spef.rst`).
- Clock insertion and skew are measured over every register and memory clock pin on the command's SPEF at slow, typical and fast (`runs/clock_figures.rst`).
- Every timing exception is accounted for by mode and constraint line, the shift mode holds both resets by case analysis, and each clock-to-clock bound says what it serves (`runs/exceptions.rst`).
- The eight `metal1_pin_Offgrid` notes of the seam DRC are a pin box of the kit's single-port SRAM 1 nm off the grid, inside the macros that sign-off takes as black boxes (`runs/seam_markers.rst`).
- Hand-off views: `make handoff` builds GDS, LEF, three Liberty views, netlist, the command's SPEF at three corners, the SDC of both modes at each corner, the pin order and checksums; LEF, Liberty and pin order are committed in `views/` and compared with every rebuild.

Open, and known weaknesses:
- Hold at fast is +0.038 ns, below the ECO round's 0.05 ns margin, because routing the clock nets again moves their arrivals.
- Mutants 23, 29 and 93 of the draw survive the bench, which cannot reach them; `make formal` proves each equal to the RTL outside CI, one of them (29) with a last joining step by reasoning, and 23 only in functional mode (`runs/mutant_survivors.rst`). Mutants 10, 19 and 97 now fail a bench run; 19 is caught only because the simulation has no delays.
- Capture cycles (`scan_mode` 1, `scan_en` 0) and changes of `scan_en` and `scan_mode` are timed in no mode.
- The four-state simulation leaves out `scan_out`: the chains end on data registers, which are unknown until loaded.
- Power is an average over the workload, most of which is ring traffic; power during a pulse train alone is not measured.
- The row of four, the chip's clock tree and an LVS of the abutted pins are left to the chip level (`doc/integration.rst`).
- Metal density: the configured sign-off does not run the kit's density rules. A separate run with them (`runs/release.rst`) fails: the block has fill on TopMetal1 only, and Activ (34.2%) and Metal1 to Metal5 (13.8% to 27.1%) are under the kit's 35% minimum. The macro needs Activ and Metal1 to Metal5 fill, in the block or at the chip level over its outline.

## Tools

The installed `signoff` command is the project's sign-off; only SIGNOFF PASS counts. Also OpenROAD, OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit.

## Use

- Test command (what CI runs): `make test`
- Build to GDS: `make final`; ECO round on the command's parasitics, the signed-off database: `make eco`
- Whole sign-off and own checks, from a clean checkout: `make signoff` (`SIGNOFF_FLAGS=--record` writes the record); release: `signoff run signoff/dpd.toml --release` after it
- Hand-off from the signed-off database (`FINAL_ODB`, `FINAL_GDS`, `FINAL_NETLIST`): `make handoff` writes GDS, abstract LEF, Liberty at slow, typical and fast, netlist, the sign-off command's SPEF at the three corners, the SDC of `func` and `shift` at each corner as the command timed them, the pin order and `SHA256SUMS` into `build/dpd/handoff`
- Committed views: `views/` keeps the LEF, the three Liberty views and the pin order as generated, each naming its generator and source commit; `make committed-views` copies them from the build, and every whole run compares them with the rebuild (`[[rebuilt]]`)
- Own checks: `make own-checks` (floorplan, four-state simulation, clock tree, Liberty against flat timing, abutment timing on the committed views, seam DRC, scan shift, abstract against GDS and database)
- Model cases: `python3 model/gen_cases.py`
- Notes for chip integration (row, clocks, resets, scan, power, views): `doc/integration.rst`
- Formal proofs of the mutants that the bench cannot reach: `make formal`

Flow stages redo only when their inputs' content changes (a stamp beside each database). Threads are pinned by `THREADS` (default 8), so a rebuild repeats exactly.
