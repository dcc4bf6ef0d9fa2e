# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout of release 1.6, run r38](runs/r38_routed.png)

Release 1.6 is release 1.5 with the ghost fit's result staged one coefficient a cycle through one adder and one
clamp, in place of sixteen of each in one cycle (run record *Release 1.6: fit staging one coefficient a cycle*). The
rules of release 1.5 stand: a move never exceeds COEF_STEP, a fit takes one value of GHOST_SHIFT, LOOP_GAIN and
COEF_STEP, and each staged value is the active value plus the correction, clamped to COEF_LIMIT as they stand when
that coefficient is staged. Synthesis falls from 52,465 to 49,119 cells and the outline returns to release 1.4's
4,841,443 um2. The layout is built whole (run r38) and sign-off run sf30 ended in SIGNOFF OPEN with only the die-area
goal open, and every own script passes; `make signoff` from a clean checkout of c5fc8f8 rebuilt the layout to the
byte and repeated both (runs r39 and sf31). The block is not signed off, since the die area stays pending
(`signoff/pending`). ECO 1's patches, stage and configuration (`eco/`, `flow/eco.mk`, `signoff/jsc_eco1.toml`) stay in
the tree but run at commit afe0139. The run history of every release is in `runs/` (*Release history*).

## Releases

| Release | Commit | Flow run | Sign-off run | Verdict | Open items | Clean-checkout build |
|---|---|---|---|---|---|---|
| 1.0 | f1d0661 | r15 | sf9, sf10 | SIGNOFF OPEN | die area 5.310 mm2; `clk` insertion 5.79 ns at ss and slew at 12 clock-tree pins (own scripts) | not timed |
| clock closure | 65ae614 | r22 | sf11 | SIGNOFF OPEN | die area 5.310 mm2 | 76 min, `make signoff` |
| 1.1 candidate | 87a39f9 | r24 | sf13 | SIGNOFF OPEN | die area 4.841 mm2; `clk` insertion 3.687 ns, clock-tree slew 0.413 ns at ss, Liberty view at ss (own scripts) | stops at the Liberty check |
| 1.1 | 8e74693 | r26 (= r25 at 746501f) | sf16 (sf15 recorded) | SIGNOFF OPEN | die area 4.841 mm2 | 79 min, `make signoff` |
| 1.2 | c9becdd | r28 (= r27 at e46f53c, = e3) | sf18 (sf17 recorded) | SIGNOFF OPEN | die area 4.841 mm2 | 82 min, `make signoff` |
| 1.3 | 632e374 | r30 (= r29 at baf6aac, = k9; = r31 at cae3013) | sf20 (sf19 recorded) | SIGNOFF OPEN | die area 4.841 mm2 | 81 min, `make signoff` (r30); 12.6 min, `make gds` at 6 threads (r31) |
| 1.4 (ECO 1) | d0afb6a | r33 (= g17) | sf22 (recorded) | SIGNOFF OPEN | die area 4.841 mm2; own proof of the ECO netlist ran out of budget | 6.8 min, `make eco` after r31's `make gds` (12.6 min) |
| 1.5 | 4e0b14b | r37 (= r36 at 7c9df98, = r35) | sf27 (sf26 recorded) | SIGNOFF OPEN | die area 4.846 mm2 | 49 min, `make signoff` (r37); 14.9 min, `make gds views` (r36) |
| 1.6 | c5fc8f8 | r39 (= r38 at 15556b7) | sf31 (sf30 recorded) | SIGNOFF OPEN | die area 4.841 mm2 | 53 min, `make signoff` (r39) |

## Targets

Release 1.6 (run r38). Figures from "own script" come from the project's scripts on r38's layout, the rest from
sign-off run sf30, excerpted in the run record *Release 1.6: fit staging one coefficient a cycle*.

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | worst slack +0.260 ns (function mode) | 15556b7, sf30 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.052 ns, both modes | 15556b7, sf30 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner | 15556b7, sf30 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | b5c2f90, sf30 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | b5c2f90, sf30 `test=workload` | met |
| coefficient moves | never over COEF_STEP at a scan start | bench runs `repairs` and `limitstep` pass, and fail on release 1.4's RTL | b5c2f90, bp2 and sf30 | met |
| fit staging | one coefficient a cycle, each from its own cycle's active value and COEF_LIMIT | bench run `fitstaging` (alone and in `repairs`) passes, and fails on release 1.5's RTL | 3775b64, bp3 and sf30 | met |
| cells | 37,000 planned | 49,119 at synthesis, 65,790 in the routed report | 15556b7, r38 and sf30 | size corrected |
| outline | L, 1.6:1, box at most 4.557 mm2 (46% of the free core) | 2,781.2 x 1,740.8 um, 4.841 mm2, 6.2% over; cells fill 53.8% of the free core (own script) | 15556b7, r38 and sf30 | missed |
| pins | by side | all 341 signal pins on their sides | 15556b7, sf30 | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | 15556b7, sf30 | met |
| max transition, data | 0.75 ns | no pin over, every corner | 15556b7, sf30 | met |
| SRAM address, mask and select slew | 0.10 ns | at most 0.085 ns at ss (`addr1[5]` of lane 2's macro a), 0.049 ns at tt, 0.035 ns at ff (own script) | 15556b7, r38 | met |
| max transition, clock tree | 0.40 ns | at most 0.362 ns at ss, 0.220 ns at tt, 0.160 ns at ff (own script) | 15556b7, r38 | met |
| clock-pin slew at typical | <= 150 ps | at most 124.9 ps at tt (0.221 ns at ss) (own script); sign-off clocks check passed | 15556b7, r38 and sf30 | met |
| clock insertion | <= 3.5 ns | 3.158 ns at ss with derates (2.848 ns without), 1.795 ns at tt, 1.224 ns at ff (own script) | 15556b7, r38 | met |
| clock skew | <= 0.6 ns | 0.473 ns at ss with derates, 0.298 ns at tt, 0.219 ns at ff (own script) | 15556b7, r38 | met |
| clock trunks | met3/met4, double width and spacing | all 1,720 trunk nets on the double rule; no wiring off met3/met4 but 1,500 um of pin access (own script) | 15556b7, r38 | met |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern (own script) | 15556b7, sf30 and r38 | met |
| static IR drop | <= 2% a rail | 0.047% on VDD and 0.048% on VSS (SRAM power an estimate) | 15556b7, sf30 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | 15556b7, sf30 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | 99.87% lines, 99.64% branches; 28 of 30 mutants, 20 of 20 in control logic | b5c2f90, sf30 | met |
| equivalence | netlists equal to the RTL | sign-off's equiv and rtl passed, 613 of 33,542 points on random cycles; the own chain passed: synthesis and placement against the RTL (run eq34 on r38), routed against placed (r38) | 15556b7, sf30, eq34 and r38 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | built and checked by `make views` | 15556b7, r38 | met |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `jsc` (release 1.6) |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `model/` | bit-exact reference model and its tests |
| `eco/` | ECO 1 of release 1.4: the RTL and bench patches, the change's own RTL and its constraint, used at afe0139 only |
| `constraints/` | SDC for each mode, flow SDC, derate and transition scripts |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `signoff/` | sign-off configurations (release, and ECO 1 at afe0139), the locked limits, the pending list and the own check scripts |
| `tools/` | everything that names the team's tools, with their versions (document *Tools*, section Versions) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, release history, sign-off figures and the layout pictures |

## Building and testing

The project needs the installed sky130A PDK, OpenROAD, Verilator, Yosys, KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in *Tools* (section Versions), and the machine's `signoff` command, which is the
project's sign-off.

The test command, which CI runs, is:

```
bash .ci/run
```

It runs `signoff run signoff/jsc.toml --only lock,design,bench,mutants,coverage`, the flow through global placement
with its checks, the equivalence of the synthesized and the placed netlist with the RTL, `signoff run --early` on the
placed DEF, the floorplan and scan target check, the model's tests and the STEP_CLAMPS counter bench.

`make gds` builds the layout to its routed DEF, netlist and GDS. `make signoff` builds it with its hand-off views,
runs the sign-off configuration and the project's own scripts (`make signoff-scripts`: clock slew, skew and
insertion, trunk report, SRAM address, mask and select slews, scan flush through every chain, four-state reset
simulation, the counter bench, utilization, the routed netlist's equivalence with the placed one, and end-of-life
setup on sign-off's parasitics). `make views-faults` and `make signoff-scripts-faults` show each check failing on a
damaged copy. `make bench-previous` runs the step rule, fit settings and fit staging tests on release 1.4's RTL
(commit 4d237bb), where each must fail, and on this tree's. The sign-off figures in `runs/signoff.csv` were recorded
with `--record`: release 1.6's in run sf30, ECO 1's in run sf22.

## Open items

- Die area: the bounding box is 4.841 mm2, 6.2% over the 4.557 mm2 goal (15556b7, runs r38 and sf30), as in
  releases 1.3 and 1.4. Without the snap room across a turned macro the column arrangement fits the locked outline
  (4.549 mm2), but there the band's south edge has 860 tracks through its five openings, as the global router counts
  them, for 1,132 to 1,158 nets. Three attempts moved the overflow between the openings and none routed (runs q1 to
  q3, *Locked outline and release 1.2*). The row in `signoff/pending` gives the figure and this limit.
- The clock tree follows the placement. On release 1.1's placement the release 1.3 tree settings gave two trunk pins
  over 0.40 ns (trial k10), and release 1.5's layout came within 3 ps of that limit and 18 ps of the 3.5 ns insertion
  limit (7c9df98, run r36), so the settings are not shown to hold on every placement. r38 reads 0.362 ns and 3.158 ns
  (15556b7, run r38's own scripts).
- On r38 global routing took the double-width rule off 143 trunk nets in crowded gcells before the detailed route.
  The final DEF holds the rule on every trunk net and the own trunk report passes, but the widths drawn on those nets
  were not measured (15556b7, run r38).
- The SRAM slews at ss and ff use the driving cells' corner Liberty with the macros' typical pin capacitance, since
  the kit has only a typical SRAM view (15556b7, run r38: at most 0.085 ns).
- A COEF_LIMIT write that lands within a fit's 16 staging edges is not tested, and the model cannot express one. A
  register write or a coefficient switch within about 20 cycles of a fit's start is not tested, since the bench's
  register crossing is not cycle exact (tests of 3775b64, runs pr1 and bp3).
- The bench run `repairs` takes 178,494 of the bench's 200,000 cycles, so little room is left for further parts
  (b5c2f90, run sf30).
- ID reads 0x4A53_0104 in releases 1.4 to 1.6, since the register map did not change, so software cannot tell them
  apart by it (b5c2f90, the bench's ID reads in run sf30). Release 1.6's fit keeps FIT_BUSY and `ghost_in_ready` 15
  cycles longer than release 1.5's (15556b7, *JSC specification*, Ghost fit; measured in run pr1).
- ECO 1's own proof of its netlist against the patched RTL ended INCONCLUSIVE at its 30-minute budget (d0afb6a,
  run eq33 on r33). Release 1.6 does not use the ECO netlist; its own chain passes.
- `scan_en` is held in both sign-off modes, so its tree is timed only in the flow, against one 40 ns shift period
  with 16 ns outside (*JSC integration notes*, Scan; 15556b7, run r38).
- Paths through the SRAMs rest on their typical timing view, which sign-off scales by the kit cells' slow-to-typical
  ratio, so they are estimates, as are the macros' power and IR drop (b5c2f90, run sf30 notes).
- Sign-off's RTL comparison is not a full proof: 613 of 33,542 compare points (the ghost solver's partial products)
  rest on 20,000 random cycles (15556b7, run sf30). A clock gate copy's latch may power up unlike its original's until
  the clock's first low phase, which no run compares.
- STEP_CLAMPS's saturation and a clear meeting a count are tested on the RTL only, by the own counter bench (15556b7,
  run r38's own scripts).
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams; RTL of
  15556b7).
- Mutants 11 and 27 survive (b5c2f90, run sf30): 11 is the register port's `waiting` flag (*RTL freeze and runs r3 to
  r12*), and 27 a term of lane 2's gate enable that another term covers (*Release 1.5: step rule, fit settings and
  SRAM pin slews*).
- DRC density is not checked by the sign-off command (b5c2f90, run sf30 note).
