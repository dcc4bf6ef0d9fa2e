# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout, run r29](runs/r29_routed.png)

Release 1.3 is the layout of flow run r29, built by `make gds views` from a clean checkout of commit baf6aac with an
empty `build/` and `HOME`, equal to the byte to that of trial k9, and rebuilt to the byte by `make signoff` from a
clean checkout of commit 632e374 (run r30). It keeps release 1.2's placement and changes
only the `clk` tree, whose insertion at ss is now 3.126 ns, 0.374 ns inside the 3.5 ns limit and within the aim of
3.15 ns (*Clock insertion margin and release 1.3*). Its macros stand as in release 1.1: a west column (the templates and lane 0), the bins against the notch and lanes 1 and 2 as turned
pairs along the north band, in a bounding box of 4.841 mm2 against the locked goal of 4.557 mm2. Three attempts at
the locked outline did not route: at 4.549 mm2 the band's south edge has 860 tracks for 1,132 to 1,158 nets (runs
q1 to q3, *Locked outline and release 1.2*). Release 1.2 builds `scan_en` as a tree timed to the shift period,
drives each clock gate's registers through copies of the gate with a buffer at the `clk` pin, proves the routed
netlist equal to the placed one, and writes its timing models as sign-off times them. Sign-off run sf19 (`signoff run
signoff/jsc.toml -j 7 -D layout=build/release_r29 --record`, on a copy of r29's layout outputs) ended in SIGNOFF
OPEN with only the die-area goal open, and every own script and view check passes. The block is not signed off,
since the die area stays pending (`signoff/pending`).

## Releases

| Release | Commit | Flow run | Sign-off run | Verdict | Open items |
|---|---|---|---|---|---|
| 1.0 | f1d0661 | r15 | sf9, sf10 | SIGNOFF OPEN | die area 5.310 mm2; `clk` insertion 5.79 ns at ss and slew at 12 clock-tree pins (own scripts) |
| clock closure | 65ae614 | r22 | sf11 | SIGNOFF OPEN | die area 5.310 mm2 |
| 1.1 candidate | 87a39f9 | r24 | sf13 | SIGNOFF OPEN | die area 4.841 mm2; `clk` insertion 3.687 ns, clock-tree slew 0.413 ns at ss, Liberty view at ss (own scripts) |
| 1.1 | 8e74693 | r26 (= r25 at 746501f) | sf16 (sf15 recorded) | SIGNOFF OPEN | die area 4.841 mm2 |
| 1.2 | c9becdd | r28 (= r27 at e46f53c, = e3) | sf18 (sf17 recorded) | SIGNOFF OPEN | die area 4.841 mm2 |
| 1.3 | 632e374 | r30 (= r29 at baf6aac, = k9) | sf20 (sf19 recorded) | SIGNOFF OPEN | die area 4.841 mm2 |

Each release rebuilds from its commit with `make signoff` from a clean checkout. For 65ae614 that took 76 minutes
with `THREADS=8` and agreed with the records. For 87a39f9 `make signoff` stops at the Liberty view check before the
sign-off command, so the 1.1 candidate was built by `make gds` and `make -k views`, and the sign-off command and
`make signoff-scripts` were run on it separately. For 746501f `make signoff` built the layout and views, which
passed every check, and its sign-off command was stopped at its start, since its record check would have compared
the figures with those of r24; sf15 recorded them on r25's layout. For 8e74693 `make signoff` took 79 minutes with
`THREADS=8` (run r26): SIGNOFF OPEN with 28 checks passed and only `die_area_um2` open, the record check within 2%
of `runs/signoff.csv`, and all 7 own scripts passing. For e46f53c `make gds views` took 22 minutes with
`THREADS=8` (run r27) and reproduced e3's layout to the byte; sf17 recorded the sign-off figures on it, and the own
scripts, `make views-faults` and `make signoff-scripts-faults` passed on e3 and r27. For c9becdd, which holds those
figures, `make signoff` from a clean checkout with an empty `build/` and `HOME` (run r28) reproduced r27's layout to
the byte, and its sign-off command (run sf18) ended in SIGNOFF OPEN with 28 checks passed and only `die_area_um2`
open, with the record check within 2% of `runs/signoff.csv` (18 of 18); the whole run took 82 minutes, and all 8
own scripts passed in it. For baf6aac `make gds views` took 25 minutes with `THREADS=8` (run r29) and reproduced
trial k9's layout to the byte; sf19 recorded the sign-off figures on it, and the own scripts, `make views-faults` and
`make signoff-scripts-faults` passed on r29. For 632e374, which holds those figures, `make signoff` from a clean
checkout with an empty `build/` and `HOME` (run r30) reproduced r29's DEF and netlists to the byte, and its sign-off
command (run sf20) ended in SIGNOFF OPEN with 28 checks passed and only `die_area_um2` open, with the record check
within 2% of `runs/signoff.csv` (18 of 18); the whole run took 81 minutes, and all 8 own scripts passed in it.

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | worst slack +0.538 ns in both modes (a `reg_clk` to `clk` path under its bound); `clk` paths +0.602 ns in function mode | baf6aac, sf19 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.104 ns, both modes | baf6aac, sf19 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner | baf6aac, sf19 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | baf6aac, sf19 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | baf6aac, sf19 `test=workload` | met |
| cells | 37,000 planned | 49,979 at synthesis, 67,261 in the routed report with scan, trees and repair | baf6aac, r29 | size corrected |
| outline | L, 1.6:1, box at most 4.557 mm2 (46% of the free core) | 2,781.2 x 1,740.8 um, 4.841 mm2, 6.2% over; cells fill 54.4% of the free core (own script) | baf6aac, r29 and sf19 | missed |
| pins | by side | all 341 signal pins on their sides, `clk` in lane 1's read channel (placement unchanged since release 1.2) | c3688ae, CI | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | baf6aac, sf19 | met |
| max transition, data | 0.75 ns | no pin over, every corner | baf6aac, sf19 | met |
| max transition, clock tree | 0.40 ns | at most 0.363 ns at ss, 0.227 ns at tt, 0.163 ns at ff (own script) | baf6aac, r29 | met |
| clock-pin slew at typical | <= 150 ps | at most 116 ps at tt (0.197 ns at ss) at 10,847 register and 16 SRAM clock pins (own script); sign-off clocks check passed | baf6aac, r29 and sf19 | met |
| clock insertion | <= 3.5 ns | 3.126 ns at ss with derates (2.818 ns without), 1.773 ns at tt, 1.207 ns at ff (own script); aim of 3.15 ns met | baf6aac, r29 | met |
| clock skew | <= 0.6 ns | 0.383 ns at ss with derates, 0.247 ns at tt, 0.177 ns at ff, SRAM clock pins counted (own script) | baf6aac, r29 | met |
| clock trunks | met3/met4, double width and spacing | all 1,688 trunk nets on the double rule; no wiring off met3/met4 but 1,692 um of pin access (own script) | baf6aac, r29 | met |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern (own script) | baf6aac, sf19 and r29 | met |
| static IR drop | <= 2% a rail | 0.053% on VDD and 0.048% on VSS, fed over the 65 met5 pin shapes of each (SRAM power an estimate) | baf6aac, sf19 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | baf6aac, sf19 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | 99.9% lines, 99.6% branches; 27 of 30 mutants, 20 of 20 in control logic | baf6aac, sf19 | met |
| equivalence | netlists equal to the RTL | sign-off's comparison passed, 921 of 33,332 points on random cycles; own proofs: placed netlist against the RTL, routed against placed (equal on r29; 48,657 points on r25, run eq25) | baf6aac, sf19 and r29; 295a394, eq25 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | all pass; the Liberty models agree with flat timing within 7.7 ps at ss, 2.0 ps at tt and 1.6 ps at ff (tolerance 25 ps); each corner's model written in a session of its own | baf6aac, r29 | met |

Figures from "own script" come from `make signoff-scripts` on the layout of the run named; the rest from the sign-off
command's report of the run named, excerpted in the run record *Clock insertion margin and release 1.3*.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `jsc` |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC for each mode, flow SDC, derate and transition scripts |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | sign-off configuration, the locked limits, the pending list and the project's own check scripts |
| `tools/` | everything that names the team's tools, with their versions (document *Tools*, section Versions) |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Building and testing

The project needs the installed sky130A PDK, OpenROAD, Verilator, Yosys, KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in *Tools* (section Versions), and the machine's `signoff` command, which is the
project's sign-off.

The test command, which CI runs, is:

```
bash .ci/run
```

It runs `signoff run signoff/jsc.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks,
the equivalence of the synthesized and the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan target check, and the model's tests. `make dplace` builds to detailed placement in `build/`, and
`make picture` draws the placed layout. `make gds` builds to the routed DEF, netlist and GDS.

`make signoff` rebuilds to GDS and the hand-off views (`make views`, each view with its own check; document
*JSC integration notes*), runs the sign-off command, and then the project's own scripts (`make signoff-scripts`:
clock slew, skew and insertion, trunk report, scan flush, four-state reset simulation, utilization, the routed
netlist's equivalence with the placed one, and the end-of-life setup report on sign-off's parasitics). `make
views-faults` shows each view check failing on a damaged copy, and `make signoff-scripts-faults` does the same for
the own scripts. The sign-off figures in `runs/signoff.csv` were recorded with `signoff run signoff/jsc.toml -j 7 -D
layout=<folder> --record` on a copy of run r29's layout outputs (run sf19). `make clock-branches` reports the latest
`clk` arrivals at ss with and without the delay cells, on the own check's extraction.

## Open items

- Die area: the bounding box is 4.841 mm2, 6.2% over the 4.557 mm2 goal (runs r29 and sf19). Without the snap room
  across a turned macro the column arrangement fits the locked outline (4.549 mm2), but there the band's south edge
  has 860 tracks through its five openings, as the global router counts them, for 1,132 to 1,158 nets of lanes 1
  and 2, the output queue, the register port and lane 0's channel. Three attempts moved the overflow between the
  openings and none routed (runs q1 to q3, *Locked outline and release 1.2*). The row in `signoff/pending` gives the
  figure and this limit.
- `clk` insertion at ss is 3.126 ns (run r29), 0.374 ns inside the 3.5 ns limit and within the aim of 3.15 ns. On
  release 1.1's placement the same tree settings give 3.236 ns, and two trunk pins at 0.454 and 0.441 ns of slew,
  over the 0.40 ns limit, where twins climbed to a head (trial k10). The settings are therefore not shown to hold
  on another placement, and a new one is taken only with the own clock scripts' result. With one repeater fewer on
  the long paths a head at the pin drives a 700 um net, and the release tree's largest slew at ss rose from 0.347
  to 0.363 ns against 0.40 ns. A gate net routed with
  much more wire than its span read 173.9 ps at tt in one trial (m24), over the 150 ps limit; the release reads
  116 ps, and the risk is not bounded by more than one run a setting.
- `scan_en` is held in both sign-off modes, so its tree is timed only in the flow, against one 40 ns shift period
  with 16 ns outside; the tester must change it at least one period ahead of an edge (*JSC integration notes*,
  Scan). Its tree saves 469 cells but uses a quarter more wire than the placer's buffering did (173 against 137 mm,
  runs e1 and r25).
- Setup at ss is met by 0.538 ns and hold at ff by 0.104 ns (run sf19). Paths through the SRAMs rest on their typical
  timing view, which sign-off scales by the kit cells' slow-to-typical ratio (a derate over 2 at ss), so they are
  estimates, as are the macros' power and IR drop.
- Sign-off's RTL comparison is not a full proof: 921 of 33,332 compare points (the ghost solver's partial products)
  rest on 20,000 random cycles (run sf19). The project's own equivalence runs prove the placed netlist equal to the
  RTL at every output and macro pin, with scan held off, and the routed netlist equal to the placed one register by
  register with scan free, each clock gate copy paired with its original's inputs. A copy's latch may power up
  unlike its original's until the clock's first low phase, which neither run compares.
- Sign-off's equivalence compares the final netlist with scan held off (`scan_en` = 0); the chains are checked by the
  own scan flush.
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams).
- Mutants 10, 11 and 26 survive; why no bench catches them is written in *RTL freeze and runs r3 to r12* (RTL changes
  and freeze).
- DRC density is not checked by the sign-off command.
