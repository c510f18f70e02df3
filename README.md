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
| clock insertion, slow, flops and memories | <= 2.7 ns | 2.226 ns | own checks (`make check-clock-tree`) |
| clock skew, slow, flops and memories | <= 0.6 ns | 0.374 ns | own checks (`make check-clock-tree`) |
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

Closed: specification (`doc/`), bit-exact model and bench, full RTL, constraints for `func` and `shift`, flow to GDS with scan, clock tree, routing and fill, the project's own checks and their planted faults, the RTL freeze and the die area.

Open, and known weaknesses:
- Setup slack at the slow corner is +0.029 ns at sign-off, against +0.385 ns in the flow's own report: the flow repairs on nominal parasitics and the command scales the capacitance by 1.12 at the slow corner. A later change to the layout has little margin.
- The scripted ECO stage (`make eco`) was tried twice on the signed-off database (`runs/eco_trial.rst`): the first round left 173 clock nets open; with every clock net routed again, the second passed the command's parasitics, slack and clock checks, at +0.033 ns setup and +0.042 ns hold. It had no violation to mend, and its result was not adopted. Its repair still works on global-route estimates.
- Mutants 23, 29 and 93 of the draw still survive the bench, which cannot reach them; `make formal` proves each equal to the RTL outside CI (`runs/mutant_survivors.rst`). Mutants 10, 19 and 97 now fail a bench run, the RTL assertions are judged only after reset, and the interface specification gives the core reset's real RESET window, whose ends the core-reset run tests.
- The seam DRC notes eight `metal1_pin_Offgrid` markers near the west edge that one copy alone has too; the sign-off DRC run, which judges the whole GDS, has none.
- The four-state simulation leaves out `scan_out`: the chains end on data registers, which are unknown until loaded.

## Tools

The installed `signoff` command is the project's sign-off; only SIGNOFF PASS counts. Also OpenROAD, OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit.

## Use

- Test command (what CI runs): `make test`
- Build to GDS: `make final`; ECO round: `make eco`
- Whole sign-off and own checks, from a clean checkout: `make signoff`
- Hand-off views (LEF, Liberty at slow, typical and fast, GDS, netlist): `make handoff`
- Own checks: `make own-checks` (floorplan, four-state simulation, clock tree, Liberty against flat timing, abutment timing and seam DRC, scan shift)
- Model cases: `python3 model/gen_cases.py`
- Formal proofs of the mutants that the bench cannot reach: `make formal`

Flow stages redo only when their inputs' content changes (a stamp beside each database). Threads are pinned by `THREADS` (default 8), so a rebuild repeats exactly.
