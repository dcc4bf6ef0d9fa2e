# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![placed layout, run p2](runs/p2_placed.png)

The block is not signed off. It has been taken through detailed placement. Clock tree, routing, GDS and the whole
sign-off run are the next work.

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | WNS +0.333 ns placed, ideal clocks | f082971, p2 | placed only |
| hold at ff_n40C_1v95 | >= 0 | not measured yet | | open |
| register clock, scan shift | 50 ns, 40 ns | in the SDCs, not timed on a layout yet | | open |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | f082971, bench | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | f082971, bench `test=workload` | met |
| cells | 37,000 planned | 49,032 at synthesis | 37bb8fd, s1 | size corrected |
| outline | L, 1.6:1, 46% of free core | 2,999.2 x 1,876.8 um, 26.8% at synthesis, box 24.2% over | 37bb8fd, f1 | missed |
| pins | by side | all 341 signal pins on their sides | f082971, p2 | met |
| layers | signals met1 to met4, grid met4 and met5 | as set, checked at placement | f082971, p2 | placed only |
| max transition | 0.75 ns data, 0.40 ns clock | not measured on a routed layout | | open |
| clock insertion, skew | <= 3.5 ns, <= 0.6 ns | no tree yet | | open |
| clock trunks | met3/met4, double width and spacing | no tree yet | | open |
| static IR drop | <= 2% a rail | not run | | open |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `jsc` |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC for each mode, flow SDC, derate and transition scripts |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement and check scripts |
| `tools/` | everything that names the team's tools, with their versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The project needs the installed sky130A PDK, OpenROAD, Verilator, Yosys, KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off.

The test command, which CI runs, is:

```
bash .ci/run
```

It runs `signoff run signoff/jsc.toml --only lock,design,bench`, the flow through global placement with its checks,
the equivalence of the synthesized and the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan target check, and the model's tests. `make dplace` builds to detailed placement in `build/`, and
`make picture` draws the placed layout.

## Open items

- Clock tree, routing, GDS and the whole sign-off run.
- The outline misses the 46% target by 24% of the bounding box, because 40 to 70 um channels overflow global routing
  (run f1).
- Mutants and coverage are not yet in CI.
