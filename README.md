# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout, run r25](runs/r25_routed.png)

Release 1.1 is the layout of flow run r26, built by `make signoff` from a clean checkout of commit 8e74693, and
equal to the byte to that of run r25 (commit 746501f), on which the figures were recorded. Its
macros stand in a west column (the templates and lane 0), against the notch (the bins) and along the north band
(lanes 1 and 2 as turned pairs), and its bounding box is 4.841 mm2 against the 5.310 mm2 of run r22 and the locked
goal of 4.557 mm2 (*Outline recovery*). The core reset is a tree built by script, the power grid's met4 straps are
twice as far apart, and the `clk` tree starts with two buffered heads at the pin in place of an inverting root
(*Clock heads and release 1.1*). Sign-off run sf15 (`signoff run signoff/jsc.toml -j 7 -D layout=build/release_r25
--record`, on a copy of r25's layout outputs) and sign-off run sf16, inside r26's `make signoff`, ended in SIGNOFF
OPEN with only the die-area goal open, and every one of the project's own scripts and view checks passes. The block
is not signed off, since the die area stays pending (`signoff/pending`).

## Releases

| Release | Commit | Flow run | Sign-off run | Verdict | Open items |
|---|---|---|---|---|---|
| 1.0 | f1d0661 | r15 | sf9, sf10 | SIGNOFF OPEN | die area 5.310 mm2; `clk` insertion 5.79 ns at ss and slew at 12 clock-tree pins (own scripts) |
| clock closure | 65ae614 | r22 | sf11 | SIGNOFF OPEN | die area 5.310 mm2 |
| 1.1 candidate | 87a39f9 | r24 | sf13 | SIGNOFF OPEN | die area 4.841 mm2; `clk` insertion 3.687 ns, clock-tree slew 0.413 ns at ss, Liberty view at ss (own scripts) |
| 1.1 | 8e74693 | r26 (= r25 at 746501f) | sf16 (sf15 recorded) | SIGNOFF OPEN | die area 4.841 mm2 |

Each release rebuilds from its commit with `make signoff` from a clean checkout. For 65ae614 that took 76 minutes
with `THREADS=8` and agreed with the records. For 87a39f9 `make signoff` stops at the Liberty view check before the
sign-off command, so the 1.1 candidate was built by `make gds` and `make -k views`, and the sign-off command and
`make signoff-scripts` were run on it separately. For 746501f `make signoff` built the layout and views, which
passed every check, and its sign-off command was stopped at its start, since its record check would have compared
the figures with those of r24; sf15 recorded them on r25's layout. For 8e74693 `make signoff` took 79 minutes with
`THREADS=8` (run r26): SIGNOFF OPEN with 28 checks passed and only `die_area_um2` open, the record check within 2%
of `runs/signoff.csv`, and all 7 own scripts passing.

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | WNS +0.248 ns in function mode, +0.409 ns in shift mode | 746501f, sf15 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.095 ns, both modes | 746501f, sf15 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner | 746501f, sf15 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | 746501f, sf15 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | 746501f, sf15 `test=workload` | met |
| cells | 37,000 planned | 49,979 at synthesis, 67,912 in the routed report with scan, tree and repair | 746501f, r25 | size corrected |
| outline | L, 1.6:1, box at most 4.557 mm2 (46% of the free core) | 2,781.2 x 1,740.8 um, 4.841 mm2, 6.2% over; cells fill 54.1% of the free core (own script) | 746501f, r25 and sf15 | missed |
| pins | by side | all 341 signal pins on their sides, `clk` in lane 1's read channel | 746501f, CI | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | 746501f, sf15 | met |
| max transition, data | 0.75 ns | no pin over, every corner | 746501f, sf15 | met |
| max transition, clock tree | 0.40 ns | at most 0.352 ns at ss (the heads' inputs), 0.214 ns at tt, 0.159 ns at ff (own script) | 746501f, r25 | met |
| clock-pin slew at typical | <= 150 ps | at most 105 ps at tt (0.172 ns at ss) at 10,847 register and 16 SRAM clock pins (own script); sign-off clocks check passed | 746501f, r25 and sf15 | met |
| clock insertion | <= 3.5 ns | 3.442 ns at ss with derates (3.113 ns without), 1.941 ns at tt, 1.314 ns at ff (own script) | 746501f, r25 | met |
| clock skew | <= 0.6 ns | 0.427 ns at ss with derates, 0.253 ns at tt, 0.180 ns at ff, SRAM clock pins counted (own script) | 746501f, r25 | met |
| clock trunks | met3/met4, double width and spacing | all 1,943 trunk nets on the double rule; no wiring off met3/met4 but 1,769 um of pin access (own script) | 746501f, r25 | met |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern (own script) | 746501f, sf15 and r25 | met |
| static IR drop | <= 2% a rail | 0.047% on VDD and 0.048% on VSS, fed over the 65 met5 pin shapes of each (SRAM power an estimate) | 746501f, sf15 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | 746501f, sf15 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | 99.9% lines, 99.6% branches; 27 of 30 mutants, 20 of 20 in control logic | 746501f, sf15 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | all pass; the Liberty models agree with flat timing within 24.6 ps at ss, 13.1 ps at tt and 2.6 ps at ff (tolerance 25 ps) | 746501f, r25 | met |

Figures from "own script" come from `make signoff-scripts` on the layout of the run named; the rest from the sign-off
command's report of the run named, excerpted in the run record *Clock heads and release 1.1*.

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
clock slew, skew and insertion, trunk report, scan flush, four-state reset simulation, utilization, and the
end-of-life setup report on sign-off's parasitics). `make views-faults` shows each view check failing on a damaged
copy, and `make signoff-scripts-faults` does the same for the own scripts. The sign-off figures in
`runs/signoff.csv` were recorded with `signoff run signoff/jsc.toml -j 7 -D layout=<folder> --record` on a copy of
run r25's layout outputs (run sf15).

## Open items

- Die area: the bounding box is 4.841 mm2, 6.2% over the 4.557 mm2 goal (runs r25 and sf15). No arrangement of the
  eight macros fits the locked outline with the routing room that their pins need and the snap room that the search
  keeps; without that room the west column fits it (4.549 mm2), but that outline and three between it and 4.841 mm2
  overflowed global routing or missed setup by 2.7 to 4.9 ns at global route (runs o11 to o14, *Outline recovery*).
  The row in `signoff/pending` gives the figure and this bound.
- `clk` insertion at ss meets its limit by 0.058 ns (3.442 ns, run r25). The latest registers are the ghost fit's
  gated ones, and the latest branch of this tree moved by 0.04 to 0.35 ns with small changes of placement or of the
  tree's settings (runs y1 to y3, z0 to z2, h2 to h10), so a change upstream of the tree stage can take it over
  the limit again.
- The Liberty model at ss is 24.6 ps pessimistic on the hold of `sample_in_frame_start` against a 25 ps tolerance
  (run r25); the cause inside the model was not found. Outputs agree within 9.1 ps once compared with flat timing
  that derates the block's wires as a top derates the model's arcs.
- Run r23 (commit 97093b7) had ten DRC markers of rule ct.1_b (sign-off run sf12, SIGNOFF FAIL): the router reached
  five set pins of one reset tree net through li1 vias beside the cells' own contacts. The detailed route stage now
  routes such nets again (commit 87a39f9, run r24).
- Setup at ss is met by 0.248 ns and hold at ff by 0.095 ns (run sf15). Paths through the SRAMs rest on their typical timing
  view, which sign-off scales by the kit cells' slow-to-typical ratio (a derate over 2 at ss), so they are estimates,
  as are the macros' power and IR drop.
- Sign-off's RTL comparison is not a full proof: 928 of 33,332 compare points (the ghost solver's partial products)
  rest on 20,000 random cycles (run sf15; 924 in runs sf11 and sf13). The project's own equivalence run proves the placed netlist equal
  to the RTL at every output and macro pin, which covers them, but on the routed netlist it ends without an answer
  (run eq22, 1,506 s, exit 2), since the clock gate copies of the tree stage have no partner in the RTL.
- `scan_en` is left to the placer's buffering (about 1,200 cells); a kept tree for it could not meet the flow's
  4.8 ns budget into the clock gates (run o7). The flow's own routed report counts paths from `scan_en` into the
  register port and the clock gates, which the sign-off modes hold constant; they are not repaired away.
- Sign-off's equivalence compares the final netlist with scan held off (`scan_en` = 0); the chains are checked by the
  own scan flush.
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams).
- Mutants 10, 11 and 26 survive; why no bench catches them is written in *RTL freeze and runs r3 to r12* (RTL changes
  and freeze).
- DRC density is not checked by the sign-off command.
