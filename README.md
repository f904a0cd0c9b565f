# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Layout of lahti_bcd release 2.0, 2388.96 x 1194.48 um, with the standard cells coloured by unit and the spare-cell groups marked](doc/layout.png)

The picture is still the routed layout of release 2.0 (run R22, commit `b764337`), drawn by `make doc/layout.png` at 3 um a pixel. Release 2.1 has the same cells in the same places. The standard cells are coloured by unit, the supply straps are left out and each of the 35 spare-cell groups is marked by an orange square. The LLR banks and the survivor memory form the west column and the four path memories the east column, and the polar engine fills the middle column and the east band. The register port's front end lies in its fence at the east edge, beside the `cfg_*` pins (*Lahti-BCD specification*, sections *Unit placement* and *Register port at its pins*). The picture will be drawn again from release 3.0's layout once it is built.

## Status

Release 2.1 is the latest signed-off release. It is commit `84d87b1` (tag `v2.1` where tags are kept), a metal-only change on release 2.0 that reports a slot whose lap runs past position 511 in `STATUS[24]`, clears it with `CONTROL[3]` and reads a metal revision in `ID`. `make signoff` from a clean checkout of that commit ended in SIGNOFF PASS for releases 2.0 and 2.1 with the release bars, and the project's own checks passed on both layouts (R30). It ended the same way, with the same layouts and figures, on commit `85939b4`, which adds four parts to release 2.1's bench (R35). The figures below are those of release 2.1's layout as first built and checked (R27 to R29), which R30 and R35 gave again from clean checkouts.

The head holds release 2.1 folded into the sources. The RTL, model and bench changes that release 2.1 kept as patches on a copy of the project are now in `rtl/`, `model/`, `tb/` and `tests/`, and the RTL equals release 2.1's patched RTL file for file. The locked bench passes all 12 of its runs on it, and the sign-off's lock, design and bench checks pass (R36). The head is also the start of release 3.0, a new layout in release 2.1's footprint with release 2.1's function at every port, cycle for cycle, and a lower power draw. Nothing of release 3.0 is built yet, and the head is not signed off. What is still open, the power goal of release 3.0 first, is listed in `tb/pending`.

| Target | Limit | Release 2.1 | Release 3.0 | Run |
| --- | --- | --- | --- | --- |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.203 ns | not yet built | R28 |
| Hold at the slow and fast corners | slack >= 0 | +0.222 ns slow, +0.068 ns fast | not yet built | R28 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings listed and passing, `cfg_rst_n` reaches no `clk` register | not yet built | R28, R29 |
| Register port in the slow timing model of the views | setup at most 1.0 ns, clock-to-output at most 2.0 ns | 0.82 ns setup, 1.01 ns clock-to-output | not yet built | R29, `make port-model` |
| Scan shift at 25 MHz | 40 ns | +0.925 ns worst setup in shift at slow, +0.068 ns hold. All eight chains shift bit exact (6 x 1,187 and 1 x 1,183 on `clk`, 83 on `cfg_clk`), and the flop of `STATUS[24]` is on none | not yet built | R28, R29 |
| Uncertainty | 0.25 ns setup, 0.05 ns hold | in the SDC, sdc check passes | not yet built | R28 |
| Core insertion delay | <= 2.7 ns | 2.471 ns max at slow | not yet built | R29, `make clock-report` |
| Core clock skew | <= 0.6 ns | 0.345 ns at slow | not yet built | R29, `make clock-report` |
| Bank clock pin to its capture flops | <= 0.2 ns | bank 0 0.059 ns, bank 1 0.090 ns (slow, worst) | not yet built | R29, `make clock-report` |
| Port delays on `llr_*`, `res_*`, `cfg_*` | 3.3, 4.1, 8 ns | constrained from the mean clock arrival, met | not yet built | R28 |
| Outline and starting utilization | 2:1, 52%, die area at most 2,853,565 um2 | 2388.96 x 1194.48 um, 51.93% | not yet built | R29, `make utilization` |
| Footprint | outline, ports, pins and pin order of the release before (release 2.1 also kept its placement, clock tree and base layers), with supply pins and abstract held by the project's own comparisons | held against release 2.0's routed layout (`[frozen]`, 7 of 7 items), abstract LEF equal to release 2.0's, supply pins included | not yet built | R28, R29, `make footprint-lef` |
| Pin sides and routing layers | `llr_*` west, `res_*` and `cfg_*` east, signals on Metal1 to Metal5, TopMetal2 free | held | not yet built | R28 |
| Global routing | no overflow before detailed routing | incremental, no overflow | not yet built | R27 |
| Static IR drop | <= 3% per rail | 0.087% (1.04 mV) on the workload | not yet built | R28 |
| Workload power (sign-off's `power_mw`, typical corner) | at most 26.0 mW (release 3.0) | 30.78 mW | not yet built | R28, R35 |
| Idle power, both clocks running | at most half of release 2.1's, by the project's own script | being measured | not yet built | not run |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 unstalled cycles at K = 96, 1,969 to the header | not yet built | R28, R34 |
| Bit-exact outputs with beats every fourth cycle, cycles plus exactly those stolen | bench | every run passes on the RTL, the synthesized netlist and the routed netlist, with the four parts of R34 from R35 on | not yet built | R28, R35 |
| Spare cells | about 1% of the standard-cell area, kept to the end | release 2.0's 35 groups (945 cells, 11,748 um2), of which 15 cells used and 685 left | not yet built | R27, R29, `make spare-cells` |
| Cell count | about 30,000 (limit 90,000 logic cells) | 69,909 in the finished layout, none added, and 55,605 after synthesis of the RTL alone, about twice the estimate | not yet built | R28 |
| DRC and LVS | no marker, no waiver | pass with the main rules, and the kit's extra rules pass too | not yet built | R28, R30, R32 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | not yet built | R28, R34 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20), the survivors being the `n_lvl` comparison and `reorder_write` | not yet built | R28, R34, R35 |
| Planted faults | each caught | 12 of 12 of the change | not yet built | R28, R34, R35 |

Each release's function, layout, views and sign-off are described in *Integration notes*, section *Releases*.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It starts one sign-off run of the lock, design, bench, coverage and mutant checks (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`, on twelve cores) and runs `make ci-checks` beside it: the model's tests, the unit benches, the top-level bench on the simulator, and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout. CI is meant to finish within 20 minutes, and its clean-checkout runs are recorded in R26 and R31.

The whole sign-off is

    make signoff

It builds the head's layout and views, builds release 2.1 from its commit (`make release-2.1`) as the start of the footprint checks, and then runs the whole sign-off with the release bars (`signoff run signoff/lahti_bcd.toml --release`), the project's own checks (`make signoff-scripts`), and the comparisons of the supply pins and die (`make footprint-supply`) and of the abstract (`make footprint-lef`) with release 2.1's. It has not yet been run at the head.

Other targets: `bench` and `bench-NAME` (one run of `tb/runs.txt`), `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `check`, `equivalence`, `early`, `cts`, `route`, `eco` (the bank clock ECO after routing), `gds`, `views`, `views-check`, `spare-trial`, `drc-extra-rules` (the kit's extra DRC rules, about an hour), `images`, `unit-placement`, `area-growth`, `worst-paths` and `exception-endpoints`.

Each release is rebuilt from its own commit. The `make release-*` targets need the clone's history.

| Release | Commit | Command |
| --- | --- | --- |
| 2.1 | `84d87b1` | `make release-2.1` (release 2.0's layout, the metal-only change and its views, in `build/release_2_1/src`), or `make eco-gds` and `make eco-views` in a checkout of the commit |
| 2.0 | `8c30a1d` | `make release-2.0` (layout and views, in `build/release_2_0/src`), or `make gds` and `make views` in a checkout of the commit |
| 1.1 | `5f8d237` | `make eco-gds` in a checkout of the commit |
| 1.0 | `6bfb631` | `make release-1.0` (layout, in `build/release_1_0/src`), or `make gds` in a checkout of the commit |

`make signoff` in a checkout of `84d87b1` or `5f8d237` signs off that release together with the one it was made on.

The project needs:

- the machine's `signoff` command, which is the project's sign-off,
- the IHP SG13G2 kit, found through `PDK_ROOT`,
- OpenROAD-flow-scripts for the platform views, found through `FLOW_HOME`,
- OpenROAD, KLayout with its Python module, Verilator and git,
- Python 3 with NumPy, pytest and py3gpp 0.6.0 (for the case generator).

The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are described in [*Tools*](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (locked as release 2.1's bench), its runs and the list of open items |
| `model/` | bit-exact Python reference model, the case generator and the 3GPP-chain cases |
| `tests/` | generated cases, model tests, unit benches, scan and unknown-value benches, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan with the pin table and the register port fence, scan, power grid, placement with the spare cells, clock tree, routing, the bank clock ECO, finishing, the spare-cell trial, views and picture scripts |
| `scripts/` | the project's own checks, the pin table, the views' post-processing and check, the footprint comparisons and the layout analyses |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | the sign-off configuration with its planted faults, footprint and power goal, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, verification, verification model, design review and the layout pictures |
| `runs/` | table and records of the runs that decided something |

## Known weaknesses and open items

Every open item is listed in `tb/pending`, one a line with its reason. A key `lahti_bcd:CHECK` or `lahti_bcd:CHECK:ITEM` names a check of the sign-off configuration, and a key `project:NAME` an item that the project holds itself, the known weaknesses among them.
