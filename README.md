# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout, run r24](runs/r24_routed.png)

Release 1.1 is flow run r24, built by `make gds` from a clean checkout of commit 87a39f9. Its macros stand in a
west column (the templates and lane 0), against the notch (the bins) and along the north band (lanes 1 and 2 as
turned pairs), and its bounding box is 4.841 mm2 against the 5.310 mm2 of run r22 and the locked goal of 4.557 mm2
(*Outline recovery*). The core reset is a tree built by script, the power grid's met4 straps are twice as far apart,
and the flow adds 1,959 fewer cells. Sign-off run sf13 (`signoff run signoff/jsc.toml -j 10 -D
layout=build/release_r24 --record`) ended in SIGNOFF OPEN with only the die-area goal open. The block is not
signed off: the die area stays pending, two of the project's own scripts fail on this layout, the `clk`
insertion (3.687 ns against 3.5 ns at ss) and the slew at 12 clock-tree pins (0.413 ns against 0.40 ns), and the
Liberty view at ss misses its check (26.4 ps against a 25 ps tolerance on one port). These are open items below,
and each stands in `signoff/pending`.

## Releases

| Release | Commit | Flow run | Sign-off run | Verdict | Open items |
|---|---|---|---|---|---|
| 1.0 | f1d0661 | r15 | sf9, sf10 | SIGNOFF OPEN | die area 5.310 mm2; `clk` insertion 5.79 ns at ss and slew at 12 clock-tree pins (own scripts) |
| clock closure | 65ae614 | r22 | sf11 | SIGNOFF OPEN | die area 5.310 mm2 |
| 1.1 | 87a39f9 | r24 | sf13 | SIGNOFF OPEN | die area 4.841 mm2; `clk` insertion 3.687 ns, clock-tree slew 0.413 ns at ss, Liberty view at ss (own scripts) |

Each release rebuilds from its commit with `make signoff` from a clean checkout. For 65ae614 that took 76 minutes
with `THREADS=8` and agreed with the records. For 87a39f9 `make signoff` stops at the Liberty view check before the
sign-off command, so run r24 was built by `make gds` from a clean checkout and its views by `make -k views`, and the
sign-off command and `make signoff-scripts` were run on it separately.

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | WNS +0.278 ns in function and in shift mode | 87a39f9, sf13 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.051 ns, both modes | 87a39f9, sf13 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner | 87a39f9, sf13 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | 87a39f9, sf13 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | 87a39f9, sf13 `test=workload` | met |
| cells | 37,000 planned | 49,979 at synthesis, 67,424 in the routed report with scan, tree and repair | 87a39f9, r24 | size corrected |
| outline | L, 1.6:1, box at most 4.557 mm2 (46% of the free core) | 2,781.2 x 1,740.8 um, 4.841 mm2, 6.2% over; cells fill 54.3% of the free core (own script) | 87a39f9, r24 and sf13 | missed |
| pins | by side | all 341 signal pins on their sides, `clk` in lane 1's read channel | 87a39f9, CI | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | 87a39f9, sf13 | met |
| max transition, data | 0.75 ns | no pin over, every corner | 87a39f9, sf13 | met |
| max transition, clock tree | 0.40 ns | 0.413 ns at ss at 12 pins of the root's net and the first-halving heads, 0.253 ns at tt, 0.188 ns at ff (own script) | 87a39f9, r24 | missed |
| clock-pin slew at typical | <= 150 ps | at most 104 ps at tt (0.168 ns at ss) at 10,847 register and 16 SRAM clock pins (own script); sign-off clocks check passed | 87a39f9, r24 and sf13 | met |
| clock insertion | <= 3.5 ns | 3.687 ns at ss with derates (3.334 ns without), 2.088 ns at tt, 1.419 ns at ff (own script) | 87a39f9, r24 | missed |
| clock skew | <= 0.6 ns | 0.429 ns at ss with derates, 0.248 ns at tt, 0.177 ns at ff, SRAM clock pins counted (own script) | 87a39f9, r24 | met |
| clock trunks | met3/met4, double width and spacing | all 1,944 trunk nets on the double rule; no wiring off met3/met4 but 1,587 um of pin access (own script) | 87a39f9, r24 | met |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern (own script) | 87a39f9, sf13 and r24 | met |
| static IR drop | <= 2% a rail | 0.047% on VDD and 0.048% on VSS, fed over the 65 met5 pin shapes of each (SRAM power an estimate) | 87a39f9, sf13 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | 87a39f9, sf13 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | 99.9% lines, 99.6% branches; 27 of 30 mutants, 20 of 20 in control logic | 87a39f9, sf13 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | LEF, netlist, SPEF, SDC and the tt and ff Liberty pass; the ss Liberty is 26.4 ps pessimistic on `scan_out[1]` against a 25 ps tolerance | 87a39f9, r24 | missed |

Figures from "own script" come from `make signoff-scripts` on the layout of the run named; the rest from the sign-off
command's report of the run named, excerpted in the run record *Outline recovery* (section Release 1.1).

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
`runs/signoff.csv` were recorded with `signoff run signoff/jsc.toml -j 10 -D layout=<folder> --record` on a copy of
run r24's layout outputs (run sf13).

## Open items

- Die area: the bounding box is 4.841 mm2, 6.2% over the 4.557 mm2 goal (run r24). No arrangement of the eight
  macros fits the locked outline with the routing room that their pins need and the snap room that the search
  keeps; without that room the west column fits it (4.549 mm2), but that outline and three between it and 4.841 mm2
  overflowed global routing or missed setup by 2.7 to 4.9 ns at global route (runs o11 to o14, *Outline recovery*).
  The row in `signoff/pending` gives the figure and this bound.
- `clk` insertion at ss is 3.687 ns against 3.5 ns, and the root's net and the first-halving heads reach 0.413 ns of
  slew at ss against 0.40 ns (run r24, own scripts). The same flow on r22's floorplan gave 3.590 ns (run y1), and
  r22's flow rebuilt gave 3.104 ns on placement estimates against 3.30 to 3.46 ns for each of its changes alone
  (runs z0 to z2, y1 to y3), so the tree's latest branch moves by 0.3 ns with small changes to the placement. The
  latest registers are the ghost fit's gated ones, ten cells from the port. Fewer repeaters and gates moved up a
  stage gained at most 0.07 ns (runs t61 to t63). The tree needs fewer stages on its longest branches.
- The ss Liberty view is 26.4 ps pessimistic on `scan_out[1]` against the check's 25 ps tolerance (run r24); the
  model puts the top's 1.113 cell derate on the block's wires inside its arcs, where the layout derates them by 1.05,
  and this layout's clock wires are longer. `make signoff` stops at this check, so the sign-off command and the own
  scripts of release 1.1 were run on their own.
- Run r23 (commit 97093b7) had ten DRC markers of rule ct.1_b (sign-off run sf12, SIGNOFF FAIL): the router reached
  five set pins of one reset tree net through li1 vias beside the cells' own contacts. The detailed route stage now
  routes such nets again (commit 87a39f9, run r24).
- Setup at ss is met by 0.278 ns and hold at ff by 0.051 ns. Paths through the SRAMs rest on their typical timing
  view, which sign-off scales by the kit cells' slow-to-typical ratio (a derate over 2 at ss), so they are estimates,
  as are the macros' power and IR drop.
- Sign-off's RTL comparison is not a full proof: 924 of 33,332 compare points (the ghost solver's partial products)
  rest on 20,000 random cycles (runs sf11 and sf13). The project's own equivalence run proves the placed netlist equal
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
