# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Routed layout of lahti_bcd, 2388.96 x 1194.48 um](doc/layout.png)

The picture is the routed layout of the current build at 3 um a pixel, made by `make doc/layout.png`, with the standard cells coloured by unit and the supply straps left out. The LLR banks and the survivor memory form the west column and the four path memories the east column. The polar engine fills the middle column and the east band, and the Viterbi engine lies between bank 1 and the survivor memory. The scheduler, result unit and register port lie in the northern half, none of them at the east edge (*Lahti-BCD specification*, section *Unit placement*).

## Status

**Signed off.** The whole sign-off run R07 (in `runs/`, on the layout of commit `5d78a65`) ended in SIGNOFF PASS with 30 checks passed, and the project's own checks (`make signoff-scripts`) passed on the same layout. Nothing stands in a pending list. R07 follows the second design review, whose three RTL faults were fixed and whose six cases each have a directed bench part. The fixed faults are planted again by the sign-off run's faults check, which found each one. DRC ran the kit's main rules only, without its extra and density rules, which the sign-off command leaves out above 10,000 cells, and the SRAM macros are black boxes to DRC and LVS. `make signoff` from a clean checkout of commit `90c4af2` (R08, the same sources with one more interface sentence) rebuilt every result and repeated R07's figures exactly, with SIGNOFF PASS and all own checks passing.

The RTL was frozen at commit `6954156` and changed after that only for the second review's findings (see *RTL freeze* below). The figures below come from run R07 on commit `5d78a65` unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.189 ns worst setup slack (func, slow) | R07 |
| Hold at the slow and fast corners | slack >= 0 | +0.354 ns slow, +0.110 ns fast | R07 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings listed and passing, `cfg_rst_n` reaches no `clk` register | R07, `make reset-reach` |
| Scan shift at 25 MHz | 40 ns | +5.232 ns setup, +0.110 ns hold (shift mode); all eight chains shift bit exact | R07 |
| Uncertainty | 0.25 ns setup, 0.05 ns hold | in the SDC, sdc check passes | R07 |
| Core insertion delay | <= 2.7 ns | 2.430 ns max (2.312 ns mean) at slow, 1.560 ns typical, 1.060 ns fast | R07, `make clock-report` |
| Core clock skew | <= 0.6 ns | 0.230 ns at slow, 0.139 ns typical, 0.109 ns fast | R07, `make clock-report` |
| Bank clock pin to its capture flops | <= 0.2 ns | bank 0 0.044 ns, bank 1 0.085 ns (slow corner, worst) | R07, `make clock-report` |
| Input delay on `llr_*` | 3.3 ns | constrained from the mean clock arrival, met | R07 |
| Input and output delay on `res_*` | 4.1 ns | constrained, met | R07 |
| Input and output delay on `cfg_*` | 8 ns | constrained, met | R07 |
| Outline and starting utilization | 2:1, 52% | 2388.96 x 1194.48 um, 51.84% | R01, R07, `make utilization` |
| Pin sides | `llr_*` west, `res_*` and `cfg_*` east | held by `scripts/check_floorplan.py` | R03 |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | routing check passes, no signal wire on TopMetal1 or TopMetal2 | R07 |
| Static IR drop | <= 3% per rail | 0.060% (0.71 mV) on the workload, 30.7 mW | R07 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 unstalled cycles at K = 96, 1,969 to the header | R07 |
| Bit-exact outputs with beats every fourth cycle, cycles plus exactly those stolen | bench | `steal`, `alternate` and `workload` runs pass, RTL and routed netlist | R07 |
| Cell count | about 30,000 (limit 90,000 logic cells) | 55,111 after synthesis (51,408 logic), 71,726 placed: about twice the estimate | R01, R07 |
| DRC and LVS | no marker, no waiver | pass (main rules; extra and density rules not run) | R07 |
| Coverage | 90% lines and branches | 100% lines, 98.8% branches | R07 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); four survivors, listed in *Verification*, section *Mutation check* | R07 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit benches, the top-level bench on the simulator, the sign-off checks of the design, bench, coverage and mutants (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`), and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout.

`make signoff` rebuilds everything from a clean checkout to the GDS and the hand-off views, runs the whole sign-off (`signoff run signoff/lahti_bcd.toml`) and then the project's own checks (`make signoff-scripts`: scan shift through every chain, unknown values after reset, clock insertion delay and skew at every corner, bank clock skew, starting utilization, and the reach of the configuration reset). Other targets: `bench`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views`, `images`.

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the platform views), OpenROAD, KLayout, Verilator, Python 3 with pytest, and the machine's `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its runs |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | generated cases, model tests, unit benches, scan and unknown-value benches, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, scan, grid, placement, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | sign-off configuration with the planted faults, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table and records of the runs that decided something |

## RTL freeze

The RTL was frozen at commit `6954156`, after the first whole sign-off runs found no fault in it. The frozen outline is a die of 2388.96 x 1194.48 um (2,853,564.94 um2) with a core of 2373.60 x 1179.36 um. From the freeze on, a change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit and in `runs/`. The RTL has changed since only for three findings of the second design review (a transmission taken whole, a tagged abort and a register crossing that the configuration reset cannot disturb), at commits `9924310`, `b609df1` and `26e4c39`, recorded in run R07. The outline is unchanged.

## Known weaknesses

- The cell count is about twice the plan's estimate of 30,000, with `ACS_UNITS` at 32. The polar engine's four-way copy multiplexers take about 10,000 cells. The design was neither padded nor cut.
- DRC ran the kit's main rules only, and the SRAMs are black boxes to DRC and LVS.
- Four mutants survive every bench run. Two checks of the tagged abort, and the start-on-beat starvation check, were never seen to fail on a bad input.
- Before detailed routing, global routing leaves 9 gcell edges one track over their adjusted capacity, all with free tracks. Detailed routing is clean.
- The reference model builds the polar frozen set from the polarization-weight order and uses a seeded stand-in for the CRC interleaver, and the block decodes only N = 512 codes.
- `signoff run --release` was not run.
