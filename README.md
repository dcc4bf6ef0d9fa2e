# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout, run r22](runs/r22_routed.png)

The layout of this commit is flow run r22, built by `make gds` from the flow of commits b0f9071 and 47484e3, whose
`clk` tree is now one of inverters (*Inverter clock tree*). Sign-off run sf11 (`signoff run signoff/jsc.toml -j 10
-D layout=build/release_r22 --record`, on a copy of r22's layout outputs) ended in SIGNOFF OPEN with 28 checks
passed and only the die-area goal open, and `make signoff-scripts` passes every own check on the same layout. The
block is not signed off on the die area, which stands in `signoff/pending` with its figure and cause. Release 1.0
(commit f1d0661, flow run r15, sign-off runs sf9 and sf10) missed clock insertion at ss and the slew at 12
clock-tree pins; both are met now. The floorplan and the first scripted tree are recorded in *Floorplan, clock tree
and closure*.

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | WNS +0.074 ns in function mode, +0.378 ns in shift mode; no clock delay cell on any port path | 47484e3, sf11 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.032 ns, both modes | 47484e3, sf11 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner | 47484e3, sf11 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | 47484e3, sf11 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | 47484e3, sf11 `test=workload` | met |
| cells | 37,000 planned | 50,416 at synthesis, 70,237 in the routed report with scan, tree and repair | 47484e3, r22 | size corrected |
| outline | L, 1.6:1, box at most 4.557 mm2 (46% of the free core) | 2,913.6 x 1,822.4 um, 5.310 mm2, 16.5% over; cells fill 44.3% of the free core (own script) | 47484e3, r22 and sf11 | missed |
| pins | by side | all 341 signal pins on their sides, `clk` between lane 1's macros | 0eb3547, CI | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | 47484e3, sf11 | met |
| max transition, data | 0.75 ns | no pin over, every corner | 47484e3, sf11 | met |
| max transition, clock tree | 0.40 ns | at most 0.387 ns at ss, 0.235 ns at tt and 0.170 ns at ff, both modes (own script) | 47484e3, r22 | met |
| clock-pin slew at typical | <= 150 ps | at most 108 ps at tt (0.170 ns at ss) at 10,847 register and 16 SRAM clock pins (own script); sign-off clocks check passed | 47484e3, r22 and sf11 | met |
| clock insertion | <= 3.5 ns | 3.346 ns at ss with derates (3.027 ns without), 1.888 ns at tt, 1.283 ns at ff (own script) | 47484e3, r22 | met |
| clock skew | <= 0.6 ns | 0.523 ns at ss with derates, 0.279 ns at tt, 0.183 ns at ff, SRAM clock pins counted (own script) | 47484e3, r22 | met |
| clock trunks | met3/met4, double width and spacing | all 1,874 trunk nets on the double rule; no wiring off met3/met4 but 1,477 um of pin access (own script) | 47484e3, r22 | met |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern (own script) | 47484e3, sf11 and r22 | met |
| static IR drop | <= 2% a rail | 0.048% on VDD and 0.043% on VSS, fed over the 70 met5 pin shapes of VDD and the 68 of VSS (SRAM power an estimate) | 47484e3, sf11 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | 47484e3, sf11 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | 99.9% lines, 99.6% branches (coverage check rerun alone on the same commit for its figures); 27 of 30 mutants, 20 of 20 in control logic | 47484e3, sf11 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | all built by `make views` and each check passed (LEF 343 pins, Liberty within 17.2 ps at ss, SPEF fully annotated) | 47484e3, r22 | met |

Figures from "own script" come from `make signoff-scripts` on the layout of the run named; the rest from the sign-off
command's report of the run named, excerpted in the run record *Inverter clock tree* (section Sign-off).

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
run r22's layout outputs (run sf11).

## Open items

- Die area: the bounding box is 5.310 mm2, 16.5% over the 4.557 mm2 goal. The west wing stacks three rows of
  macros, and the two horizontal channels between them carry all of the west wing's traffic; below 104 um each
  they overflowed global routing. Seven outlines were tried (*Floorplan, clock tree and closure*, Outlines).
- Setup at ss is met by 0.074 ns, hold at ff by 0.032 ns. Paths through the SRAMs rest on their typical timing view,
  which sign-off scales by the kit cells' slow-to-typical ratio (a derate over 2 at ss), so they are estimates, as
  are the macros' power and IR drop.
- The core reset synchronizer's clock branch is evened out to 0.2 ns before the latest register, by design, since
  its output reaches the synchronous resets across the die through a chain of about 36 buffers that the repair
  built; a distribution tree for the reset is not built, and those paths have little margin. The synchronizer is the
  earliest sink of the 0.523 ns skew at ss.
- Clock insertion at ss is met by 0.15 ns, and the largest clock-tree slew at ss by 0.013 ns.
- The flow's own routed report counts paths from `scan_en` into the register port and the clock gates, which the
  sign-off modes hold constant; they are not repaired away.
- Sign-off's equivalence compares the final netlist with scan held off (`scan_en` = 0); the chains are checked by the
  own scan flush.
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams).
- Mutants 10, 11 and 26 survive; why no bench catches them is written in *RTL freeze and runs r3 to r12* (RTL changes
  and freeze).
- The layout of run r22 was built in the work tree, with its stages rebuilt by content, and signed off there; a
  `make gds` from a clean checkout of f876323 with an empty `build/` and `HOME` gave the same DEF and netlist, and a
  GDS that differs only in its date stamps.
