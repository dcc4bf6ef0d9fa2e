# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout of release 1.4, run r33](runs/r33_routed.png)

Release 1.4 is release 1.3 with its first functional ECO: a STEP_CLAMPS counter at 0x0016 and ID revision 1.4 (*JSC
specification*, Functional ECO 1). The ECO is a scripted stage on release 1.3's routed database, which stays buildable
from the same sources; its RTL and bench changes are patches in `eco/`. Its sign-off run sf22 ended in SIGNOFF OPEN
with only the die-area goal open, [frozen] passing with the 34 new registers as the only exceptions, and its own
scripts pass but one: the own proof of the ECO netlist against the patched RTL ran out of its budget. The block is not
signed off, since the die area stays pending (`signoff/pending`) in both configurations. The run history of every
release is in `runs/` (*Release history*).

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

## Targets

Release 1.4, the ECO layout (run r33). Figures from "own script" come from the project's scripts on r33's layout,
the rest from sign-off run sf22, excerpted in the run record *ECO 1 and release 1.4*.

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | worst slack +0.195 ns in both modes (a `reg_clk` to `clk` read data path under its bound, one gate longer than in release 1.3) | d0afb6a, sf22 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.104 ns, both modes | d0afb6a, sf22 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner | d0afb6a, sf22 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | d0afb6a, sf22 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | d0afb6a, sf22 `test=workload` | met |
| cells | 37,000 planned | 50,349 at synthesis of the patched RTL, 67,785 in the routed report; the ECO added 524 | d0afb6a, r33 and sf22 | size corrected |
| ECO 1 goals | no start cell moved or removed; at most 600 cells added and 3,000 nets routed again | 0 moved, 0 removed, 0 resized; 524 added; 2,602 routed again; [frozen] 7 of 7 | d0afb6a, sf22 | met |
| outline | L, 1.6:1, box at most 4.557 mm2 (46% of the free core) | 2,781.2 x 1,740.8 um, 4.841 mm2, 6.2% over; cells fill 54.7% of the free core (own script) | d0afb6a, r33 and sf22 | missed |
| pins | by side | all 341 signal pins on their sides, unchanged by the ECO ([frozen] pins and pin order) | d0afb6a, sf22 | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | d0afb6a, sf22 | met |
| max transition, data | 0.75 ns | no pin over, every corner | d0afb6a, sf22 | met |
| max transition, clock tree | 0.40 ns | at most 0.363 ns at ss, 0.227 ns at tt, 0.163 ns at ff (own script) | d0afb6a, r33 | met |
| clock-pin slew at typical | <= 150 ps | at most 136.1 ps at tt (0.231 ns at ss) at 10,881 register and 16 SRAM clock pins (own script); sign-off clocks check passed | d0afb6a, r33 and sf22 | met |
| clock insertion | <= 3.5 ns | 3.128 ns at ss with derates (2.821 ns without), 1.776 ns at tt, 1.209 ns at ff (own script) | d0afb6a, r33 | met |
| clock skew | <= 0.6 ns | 0.385 ns at ss with derates, 0.250 ns at tt, 0.178 ns at ff (own script) | d0afb6a, r33 | met |
| clock trunks | met3/met4, double width and spacing | all 1,688 trunk nets on the double rule; no wiring off met3/met4 but 1,693 um of pin access (own script) | d0afb6a, r33 | met |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern at the ECO's stitching record (own script) | d0afb6a, sf22 and r33 | met |
| static IR drop | <= 2% a rail | 0.053% on VDD and 0.048% on VSS (SRAM power an estimate) | d0afb6a, sf22 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | d0afb6a, sf22 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | 99.9% lines, 99.6% branches on the patched RTL; 28 of 30 mutants, 20 of 20 in control logic | d0afb6a, sf22 | met |
| equivalence | netlists equal to the RTL | sign-off's equiv (ECO netlist against the patched RTL's synthesis) and rtl passed, 919 of 33,434 points on random cycles; the own proof of the ECO netlist against the patched RTL ran out of its budget | d0afb6a, sf22, r33 and eq33 | open (own proof) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | GDS, DEF and netlist of the ECO layout; the timing views are release 1.3's, not rebuilt for ECO 1 | d0afb6a, r33 | open |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `jsc` (release 1.3, frozen) |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `model/` | bit-exact reference model and its tests |
| `eco/` | ECO 1: the RTL and bench patches, the change's own RTL and its constraint |
| `constraints/` | SDC for each mode, flow SDC, derate and transition scripts |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `signoff/` | sign-off configurations (release and ECO 1), the locked limits, the pending list and the own check scripts |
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
placed DEF, the floorplan and scan target check, the model's tests, and `signoff run signoff/jsc_eco1.toml --only
lock,design,bench` on the patched copy that `make eco-source` builds.

`make gds` builds release 1.3 to its routed DEF, netlist and GDS, and `make eco` then builds ECO 1 on that routed
database in `build/eco1`: the patched copy, its synthesis, the change's own netlist, the ECO stage, the GDS and two
pictures. `make signoff` builds both layouts with release 1.3's hand-off views, runs both sign-off configurations, and
the project's own scripts on each layout (`make signoff-scripts` and `make eco-scripts`: clock slew, skew and
insertion, trunk report, scan flush through every chain, four-state reset simulation, utilization, end-of-life setup
on sign-off's parasitics, and for the ECO its netlist's equivalence with the patched RTL and the counter's own bench).
`make views-faults` and `make signoff-scripts-faults` show each check failing on a damaged copy. The sign-off figures
in `runs/signoff.csv` were recorded with `--record`: release 1.3's in run sf19, ECO 1's in run sf22.

## Open items

- Die area: the bounding box is 4.841 mm2, 6.2% over the 4.557 mm2 goal (runs r29, sf19, r33 and sf22). Without the
  snap room across a turned macro the column arrangement fits the locked outline (4.549 mm2), but there the band's
  south edge has 860 tracks through its five openings, as the global router counts them, for 1,132 to 1,158 nets.
  Three attempts moved the overflow between the openings and none routed (runs q1 to q3, *Locked outline and release
  1.2*). Both configurations have a row in `signoff/pending` with the figure and this limit.
- ECO 1's own proof of its netlist against the patched RTL (`make eco-equivalence`) ended INCONCLUSIVE at its
  30-minute budget (run eq33 on r33), since the routed netlist's clock gate copies have no partner in the RTL (1,148
  registers unpaired). It stays in `make eco-scripts`, which therefore fails. Sign-off's equiv and rtl checks pass on
  the ECO netlist.
- `make signoff` over both layouts was not run as one command; its parts were (runs r31, r33, sf22 and the own
  scripts on r33). Release 1.3's sign-off stands from runs r30 and sf20.
- ECO 1 has no timing views of its own; `make views` writes release 1.3's.
- The read data path has +0.195 ns at ss with the end-of-life derate in release 1.4, against +0.538 ns in 1.3, and the
  clock pins read up to 136.1 ps at tt against 116 ps (*ECO 1 and release 1.4*).
- `clk` insertion at ss is 3.128 ns (run r33). On release 1.1's placement the same tree settings give 3.236 ns and two
  trunk pins at 0.454 and 0.441 ns of slew, over the 0.40 ns limit (trial k10), so the settings are not shown to hold
  on another placement. A gate net read 173.9 ps at tt in one trial (m24), over the 150 ps limit.
- `scan_en` is held in both sign-off modes, so its tree is timed only in the flow, against one 40 ns shift period
  with 16 ns outside (*JSC integration notes*, Scan).
- Paths through the SRAMs rest on their typical timing view, which sign-off scales by the kit cells' slow-to-typical
  ratio, so they are estimates, as are the macros' power and IR drop.
- Sign-off's RTL comparison is not a full proof: 919 of 33,434 compare points (the ghost solver's partial products)
  rest on 20,000 random cycles (run sf22). A clock gate copy's latch may power up unlike its original's until the
  clock's first low phase, which no run compares.
- STEP_CLAMPS's saturation and a clear meeting a count are tested on the RTL only, by the own counter bench.
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams).
- Mutants 11 and 26 survive; why no bench catches them is written in *RTL freeze and runs r3 to r12*.
- DRC density is not checked by the sign-off command.
