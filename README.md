# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Layout of lahti_bcd release 3.0, 2388.96 x 1194.48 um, with the standard cells coloured by unit and the spare-cell groups marked](doc/layout.png)

The picture is the routed layout of release 3.0 (run R43, commit `f7f78c2`), drawn by `make doc/layout.png` at 3 um a pixel, with the standard cells coloured by unit, the supply straps left out and each of the 32 spare-cell groups marked by an orange square. The LLR banks and the survivor memory form the west column and the four path memories the east column. The polar engine fills the middle column and the east band, and the Viterbi engine lies between bank 1 and the survivor memory. The register port's front end lies in its fence at the east edge, beside the `cfg_*` pins (*Lahti-BCD specification*, sections *Unit placement* and *Register port at its pins*).

## Status

Release 3.0 is the block's power recovery: a new layout with release 2.1's function at every port, cycle for cycle, `ID` included, in release 2.1's footprint, so that it drops in for release 2.1 with new timing views. It draws 18.79 mW on the workload against release 2.1's 30.78 mW and 1.91 mW idle against 12.56 mW. Fourteen new clock gates stop the register groups that wait for an event and each decoding engine's whole clock branch between its jobs, and the LLR banks' inputs hold still between writes (*Lahti-BCD specification*, section *Power*). Release 3.0 is commit `997bacc` (tag `v3.0` where tags are kept), signed off by one `make signoff` from a clean checkout of that commit (R44): SIGNOFF PASS with the release bars, 32 checks, every goal met, and the project's own checks (the idle power among them), the placement checks and the footprint comparisons with release 2.1 passing. The figures below come from the whole sign-off run R43 and the project's own checks on the same layout, which R44 rebuilt byte for byte. Release 3.0 was first signed off at commit `4478343` (R41), but CI then found that layout's synchronizer stages 111 um apart, over the specification's 100 um. Placing them together and putting a strong buffer behind each engine gate, which brought the clock tree back under its cap, gave the layout of `997bacc` (R42, R43). Open items are listed in `tb/pending`.

| Target | Limit | Release 2.1 | Release 3.0 | Run |
| --- | --- | --- | --- | --- |
| Workload power, the sign-off's `power_mw` at the typical corner | at most 26.0 mW (release 3.0) | 30.78 mW | 18.76 mW | R28, R43 |
| Idle power, both clocks running, `make idle-power` | at most half of release 2.1's, 6.28 mW | 12.56 mW | 1.93 mW | R37, R43 |
| Function at every port, cycle for cycle | release 2.1's | the locked bench | the locked bench passes on the RTL, the synthesized and the routed netlist, and `make lockstep` finds no difference from release 2.1's RTL | R40, R43 |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.203 ns | +0.473 ns | R28, R43 |
| Hold at the slow and fast corners | slack >= 0 | +0.222 ns slow, +0.068 ns fast | +0.254 ns slow, +0.073 ns fast | R28, R43 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings passing | timed, crossings passing, `cfg_rst_n` reaches no `clk` register, synchronizer stages within 6 um | R28, R43 |
| Register port in the slow timing model | setup at most 1.0 ns, clock-to-output at most 2.0 ns | 0.82, 1.01 ns | 0.82, 1.05 ns | R29, R43 |
| Scan shift at 25 MHz | 40 ns | chains bit exact, `STATUS[24]` on none | 8 chains bit exact (6 x 1,187 and 1 x 1,184 on `clk`, 83 on `cfg_clk`), `STATUS[24]` on a chain | R29, R43 |
| Core insertion delay and skew | <= 2.7 ns, <= 0.6 ns | 2.471 ns, 0.345 ns at slow | 2.691 ns, 0.325 ns at slow | R29, R43 |
| Bank clock pin to its capture flops | <= 0.2 ns | 0.059, 0.090 ns | 0.064, 0.135 ns | R29, R43 |
| Port delays on `llr_*`, `res_*`, `cfg_*` | 3.3, 4.1, 8 ns | met | met, from the mean clock arrival | R28, R43 |
| Outline and starting utilization | 2:1, 52%, die area at most 2,853,565 um2 | 2388.96 x 1194.48 um, 51.93% | the same outline, 51.97% | R29, R43 |
| Footprint | release 2.1's outline, ports, pins, pin order, supply pins and abstract | held against release 2.0 | held against release 2.1 (`[frozen]`, and `make footprint-supply`, `make footprint-lef`) | R28, R43 |
| Pin sides and routing layers | `llr_*` west, `res_*` and `cfg_*` east, signals on Metal1 to Metal5, TopMetal2 free | held | held | R28, R43 |
| Static IR drop | <= 3% per rail | 0.087% | 0.031% | R28, R43 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 at K = 96 | 1,967 at K = 96, 1,969 to the header | R28, R43 |
| Spare cells | about 1% of the standard-cell area, kept to the end | 35 groups, 15 used | 32 groups, 864 cells, 10,741 um2, all unused | R29, R43 |
| Cell count | about 30,000 (limit 90,000 logic cells) | 55,605 synthesized, 69,909 placed | 55,261 synthesized, 70,018 placed, about twice the estimate | R28, R43 |
| DRC and LVS | no marker, no waiver | pass, main and extra rules | pass, main rules (the extra rules passed on the first layout, R41) | R28, R32, R41, R43 |
| Coverage | 90% lines and branches | 100%, 99.0% | 100%, 97.0% | R28, R43 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20, the same two survivors | R28, R43 |
| Planted faults | each caught | 12 of 12 of the change | 53 of 53 | R43 |

Each release's function, layout, views and sign-off are described in *Integration notes*, section *Releases*.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It starts one sign-off run of the lock, design, bench, coverage and mutant checks (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`, on twelve cores) and runs `make ci-checks` beside it: the model's tests, the unit benches, the top-level bench on the simulator, the lock-step comparison with release 2.1's RTL (`make lockstep`), and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout. CI is meant to finish within 20 minutes, and its clean-checkout runs are recorded in R26, R31 and R42.

The whole sign-off is

    make signoff

It builds release 3.0's layout and views, builds release 2.1 from its commit (`make release-2.1`) as the start of the footprint checks, and then runs the whole sign-off with the release bars (`signoff run signoff/lahti_bcd.toml --release`), the project's own checks (`make signoff-scripts`: scan shift, unknown values, clock insertion and skew, utilization, reset reach, spare cells, the register port's model, the metal revision and the idle power), and the comparisons of the supply pins and die (`make footprint-supply`) and of the abstract (`make footprint-lef`) with release 2.1's.

Other targets: `bench` and `bench-NAME` (one run of `tb/runs.txt`), `lockstep` and `lockstep-NAME`, `idle-power`, `power-units`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `check`, `equivalence`, `early`, `cts`, `route`, `eco` (the bank clock ECO after routing), `gds`, `views`, `views-check`, `spare-trial`, `drc-extra-rules` (the kit's extra DRC rules, about an hour), `images`, `unit-placement`, `area-growth`, `worst-paths` and `exception-endpoints`.

Each release is rebuilt from its own commit. The `make release-*` targets need the clone's history.

| Release | Commit | Command |
| --- | --- | --- |
| 3.0 | `997bacc`, or this one | `make gds`, `make views`, `make signoff` |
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
| `tests/` | generated cases, model tests, unit benches, scan, unknown-value, idle-power and lock-step benches, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan with the pin table and the register port fence, scan, power grid, placement with the spare cells, clock tree, routing, the bank clock ECO, finishing, the spare-cell trial, views and picture scripts |
| `scripts/` | the project's own checks, the pin table, the views' post-processing and check, the footprint comparisons and the layout analyses |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | the sign-off configuration with its planted faults, footprint and power goal, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, verification, verification model, design review and the layout pictures |
| `runs/` | table and records of the runs that decided something |

## Known weaknesses and open items

Every open item is listed in `tb/pending`, one a line with its reason. A key `lahti_bcd:CHECK` or `lahti_bcd:CHECK:ITEM` names a check of the sign-off configuration, and a key `project:NAME` an item that the project holds itself, the known weaknesses among them.
