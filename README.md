# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Layout of lahti_bcd release 3.1, 2388.96 x 1194.48 um, with the standard cells coloured by unit and the spare-cell groups marked](doc/layout.png)

The picture is the routed layout of release 3.1 (run R47, commit `ba79f2e`), drawn by `make doc/layout.png` at 3 um a pixel, with the standard cells coloured by unit, the supply straps left out and each of the 36 spare-cell groups marked by an orange square. The LLR banks and the survivor memory form the west column and the four path memories the east column. The polar engine fills the middle column and the east band, and the Viterbi engine lies between bank 1 and the survivor memory. The register port's front end lies in its fence at the east edge, beside the `cfg_*` pins (*Lahti-BCD specification*, sections *Unit placement* and *Register port at its pins*).

## Status

Release 3.1 mends three faults of release 3.0 in a new layout of the same footprint, release 2.1's, and keeps release 3.0's function at every port, cycle for cycle, `ID` included, except where a stored lane that the polar decoder reads holds -128. The polar decoder now takes |-128| as 128 and saturates `f` (*Interface*, section *NR polar decoding*). The register port takes a request only once both of its copies of the core reset are released, so a held access is carried out once after a core reset however the two copies release. The registers that drive the LLR banks take the core reset at a clock edge and the banks' enables drop with it, so a core reset next to a bank write can no longer write a wrong word (*Lahti-BCD specification*, section *Reset of one domain*). The flow now times with the kit's via resistances and gives the clock tree stronger buffers on its upper levels, which brought the tree well under its cap (R46).

Release 3.1 is commit `0aa4f76` (tag `v3.1` where tags are kept), signed off by one `make signoff` from a clean checkout of that commit (R48): SIGNOFF PASS with the release bars, 32 checks, every goal met, and the project's own checks (the bank reset check and the idle power among them) and the footprint comparisons with release 2.1 passing. The figures below come from the whole sign-off run R47 and the project's own checks, placement checks and views check on the same layout (commit `ba79f2e`), which R48 rebuilt byte for byte. The kit's extra DRC rules passed on the same layout. Open items are listed in `tb/pending`.

| Target | Limit | Release 3.0 | Release 3.1 | Run |
| --- | --- | --- | --- | --- |
| Workload power, the sign-off's `power_mw` at the typical corner | at most 26.0 mW | 18.76 mW | 19.45 mW | R43, R47 |
| Idle power, both clocks running, `make idle-power` | at most half of release 2.1's, 6.28 mW | 1.93 mW | 2.05 mW | R43, R47 |
| Function at every port, cycle for cycle | release 3.0's, apart from a stored -128 in the polar decoder | release 2.1's | the locked bench passes on the RTL, the synthesized and the routed netlist, `make lockstep` finds no difference from release 2.1's RTL in the twelve locked runs, and the polar, reset-order and bank-reset checks pass | R45, R47 |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.473 ns | +0.295 ns | R43, R47 |
| Hold at the slow and fast corners | slack >= 0 | +0.254 ns slow, +0.073 ns fast | +0.228 ns slow, +0.085 ns fast | R43, R47 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings passing | timed, crossings passing, `cfg_rst_n` reaches no `clk` register, no asynchronous reset reaches an LLR bank's inputs, synchronizer stages within 8 um | R43, R47 |
| Register port in the slow timing model | setup at most 1.0 ns, clock-to-output at most 2.0 ns | 0.82, 1.05 ns | 0.98, 0.97 ns | R43, R47 |
| Scan shift at 25 MHz | 40 ns | 8 chains bit exact | 8 chains bit exact (6 x 1,187 and 1 x 1,185 on `clk`, 83 on `cfg_clk`) | R43, R47 |
| Core insertion delay and skew | <= 2.7 ns, <= 0.6 ns | 2.691 ns, 0.325 ns at slow | 2.488 ns, 0.201 ns at slow | R43, R47 |
| Bank clock pin to its capture flops | <= 0.2 ns | 0.064, 0.135 ns | 0.036, 0.052 ns | R43, R47 |
| Port delays on `llr_*`, `res_*`, `cfg_*` | 3.3, 4.1, 8 ns | met | met, from the mean clock arrival | R43, R47 |
| Outline and starting utilization | 2:1, 52%, die area at most 2,853,565 um2 | 2388.96 x 1194.48 um, 51.97% | the same outline, 52.37% | R43, R47 |
| Footprint | release 2.1's outline, ports, pins, pin order, supply pins and abstract | held against release 2.1 | held against release 2.1 (`[frozen]`, and `make footprint-supply`, `make footprint-lef`) | R43, R47 |
| Pin sides and routing layers | `llr_*` west, `res_*` and `cfg_*` east, signals on Metal1 to Metal5, TopMetal2 free | held | held | R43, R47 |
| Static IR drop | <= 3% per rail | 0.031% | 0.036% | R43, R47 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 at K = 96 | 1,967 at K = 96, 1,969 to the header | R43, R47 |
| Spare cells | about 1% of the standard-cell area, kept to the end | 32 groups, 864 cells | 36 groups, 972 cells, all unused | R43, R47 |
| Cell count | about 30,000 (limit 90,000 logic cells) | 55,261 synthesized, 70,018 placed | 56,820 synthesized, 72,694 placed, about twice the estimate | R43, R47 |
| DRC and LVS | no marker, no waiver | pass, main rules | pass, main and extra rules | R43, R47, R48 |
| Coverage | 90% lines and branches | 100%, 97.0% | 100%, 96.8% | R43, R47 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20, the same two survivors | R43, R47 |
| Planted faults | each caught | 53 of 53 | 56 of 56 | R43, R47 |

Each release's function, layout, views and sign-off are described in *Integration notes*, section *Releases*.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It starts one sign-off run of the lock, design, bench, coverage and mutant checks (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`, on twelve cores) and runs `make ci-checks` beside it: the model's tests, the unit benches, the top-level bench on the simulator, the lock-step comparison with release 2.1's RTL (`make lockstep`), and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout. CI is meant to finish within 20 minutes, and its clean-checkout runs are recorded in R26, R31, R42 and R49 (274 s).

The whole sign-off is

    make signoff

It builds release 3.1's layout and views, builds release 2.1 from its commit (`make release-2.1`) as the start of the footprint checks, and then runs the whole sign-off with the release bars (`signoff run signoff/lahti_bcd.toml --release`), the project's own checks (`make signoff-scripts`: scan shift, unknown values, clock insertion and skew, utilization, reset reach, bank reset, spare cells, the register port's model, the metal revision and the idle power), and the comparisons of the supply pins and die (`make footprint-supply`) and of the abstract (`make footprint-lef`) with release 2.1's.

Other targets: `bench` and `bench-NAME` (one run of `tb/runs.txt`), `lockstep` and `lockstep-NAME`, `idle-power`, `power-units`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `check`, `equivalence`, `early`, `cts`, `route`, `eco` (the bank clock ECO after routing), `gds`, `views`, `views-check`, `spare-trial`, `drc-extra-rules` (the kit's extra DRC rules, about an hour), `images`, `unit-placement`, `area-growth`, `worst-paths` and `exception-endpoints`.

Each release is rebuilt from its own commit. The `make release-*` targets need the clone's history.

| Release | Commit | Command |
| --- | --- | --- |
| 3.1 | `0aa4f76`, or this one | `make gds`, `make views`, `make signoff` |
| 3.0 | `997bacc` | `make gds`, `make views`, `make signoff` in a checkout of the commit |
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
