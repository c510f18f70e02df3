# Oranmore-DPD predistorter macro

`dpd` is the pulse-to-pulse transmit predistorter of one weather-radar exciter channel, a hard macro on IHP SG13G2 at 115.2 MHz, placed four times in an abutted row. It plays a stored waveform, multiplies each sample by a complex gain looked up by amplitude and time in the pulse, captures the amplifier feedback and adapts the table between pulses. Eight time bins, 46,551 logic cells and six SRAMs.

![layout](runs/layout.png)

The design is **signed off**: the whole run of `signoff run signoff/dpd.toml` at commit `5412263` ended SIGNOFF PASS (record in `runs/signoff_run3.rst`), on the database that the flow of `77b908c` builds from an empty folder. No item is pending, so the repository has no `signoff/pending` list.

The RTL is frozen as of commit `469786c`, and the outline with it: die 1,946.88 x 1,297.92 um = **2,526,894 um2**, from 53% starting utilization on the frozen netlist at 1.5:1 (derivation in the specification, section Floorplan, RTL freeze and frozen outline).

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, func, slow, 5% OCV | slack >= 0 | +0.029 ns | sign-off run 3 |
| hold, func, fast | slack >= 0 | +0.043 ns | sign-off run 3 |
| scan shift setup (slow) and hold (fast) | slack >= 0 | +0.781 ns, +0.049 ns | sign-off run 3 |
| clock insertion, slow, flops and memories | <= 2.7 ns | 2.162 ns (typical 1.381, fast 0.962) | `make check-clock-tree` on the command's SPEF (`runs/clock_figures.rst`) |
| clock skew, slow, flops and memories | <= 0.6 ns | 0.323 ns | `make check-clock-tree` on the command's SPEF (`runs/clock_figures.rst`) |
| clock-pin slew, typical | <= 150 ps | 84.3 ps | sign-off run 3 |
| port registers from the mean arrival, core_clk, slow | <= 0.5 ns | 0.111 ns | sign-off run 3 |
| static IR drop per rail | <= 3% (block goal 1.5%) | 0.033% | sign-off run 3 |
| power on the workload, typical | | 19.31 mW | sign-off run 3 |
| DRC (kit deck), routing, antennas, LVS | clean | clean | sign-off run 3 |
| throughput | 1 cycle per sample | 1.0 | bench workload |
| update after last capture | <= N + 32*TIME_BINS + 128 | 1,211 of 1,408 cycles | bench workload |
| drive latency | <= 15, fixed | 14, spread 0 | bench workload |
| utilization | 53% at the floorplan | 53.00% start, 57.6% final | `make check-floorplan`, flow report |
| coverage lines / branches | >= 90% | 99.7% / 99.2% | sign-off run 3 |
| mutants all / control | >= 85% / 70% | 26 of 30 / 18 of 20 | sign-off run 3 |
| Liberty views against flat extracted timing | within 50 ps | 1.1 ps worst (slow, typical, fast) | `make check-liberty` |
| two abutted instances, tbus and ring | slack >= 0 | setup +4.950 ns, hold +0.762 ns | `make check-abutment` |
| seam DRC of two abutted GDS copies | no new marker | none | `make check-abutment-drc` |
| scan shift through all 8 chains | pattern out | 8 of 8 | `make scan-sim` |
| four-state simulation after reset | no unknown control output | none | `make check-four-state` |

Figures come from sign-off run 3 at commit `5412263`, the own checks run on the same database at commit `2357491` (`runs/own_checks.rst`), and the bench figures from the frozen RTL (`469786c`) with the bench of `5cf2469`.

## Closed and open

Closed: specification (`doc/`), bit-exact model and bench, full RTL, constraints for `func` and `shift`, flow to GDS with scan, clock tree, routing and fill, the project's own checks and their planted faults, the RTL freeze and the die area. The clock-tree check measures on the command's extracted parasitics at slow, typical and fast. The eight `metal1_pin_Offgrid` notes of the seam DRC are a pin box of the kit's single-port SRAM 1 nm off the grid, inside the macros that sign-off takes as black boxes (`runs/seam_markers.rst`).

Open, and known weaknesses:
- Setup slack at the slow corner is +0.029 ns at sign-off, against +0.385 ns in the flow's own report: the flow repairs on nominal parasitics and the command scales the capacitance by 1.12 at the slow corner. A later change to the layout has little margin.
- The scripted ECO stage (`make eco`) was tried twice on the signed-off database (`runs/eco_trial.rst`): the first round left 173 clock nets open; with every clock net routed again, the second passed the command's parasitics, slack and clock checks, at +0.033 ns setup and +0.042 ns hold. It had no violation to mend, and its result was not adopted. Its repair still works on global-route estimates.
- Six mutants survive the bench (10, 19, 23, 29, 93 and 97 of the last draw); each is argued equivalent in `runs/signoff_run2.rst`, by reasoning only, not by a test or a proof.
- The RTL latency assertion can fire before reset acts under a random initial state.
- A short core reset under modelled metastability can leave one ACK in the first status byte three ring cycles after the pin falls.
- The four-state simulation leaves out `scan_out`: the chains end on data registers, which are unknown until loaded.

## Tools

The installed `signoff` command is the project's sign-off; only SIGNOFF PASS counts. Also OpenROAD, OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit.

## Use

- Test command (what CI runs): `make test`
- Build to GDS: `make final`; ECO round: `make eco`
- Whole sign-off and own checks, from a clean checkout: `make signoff`
- Hand-off from the signed-off database (`FINAL_ODB`, `FINAL_GDS`, `FINAL_NETLIST`): `make handoff` writes GDS, abstract LEF, Liberty at slow, typical and fast, netlist, the sign-off command's SPEF at the three corners, the SDC of `func` and `shift` at each corner as the command timed them, the pin order and `SHA256SUMS` into `build/dpd/handoff`
- Committed views: `views/` keeps the LEF, the three Liberty views and the pin order as generated, each naming its generator and source commit; `make committed-views` copies them from the build, and every whole run compares them with the rebuild (`[[rebuilt]]`)
- Own checks: `make own-checks` (floorplan, four-state simulation, clock tree, Liberty against flat timing, abutment timing on the committed views, seam DRC, scan shift, abstract against GDS and database)
- Model cases: `python3 model/gen_cases.py`
- Notes for chip integration (row, clocks, resets, scan, power, views): `doc/integration.rst`

Flow stages redo only when their inputs' content changes (a stamp beside each database). Threads are pinned by `THREADS` (default 8), so a rebuild repeats exactly.
