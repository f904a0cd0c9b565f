# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Routed layout of lahti_bcd, 2388.96 x 1194.48 um](doc/layout.png)

The picture is the routed layout of run R05 at 3 um a pixel, made by `make doc/layout.png`. The LLR banks and the survivor memory form the west column, the four path memories the east column, and the polar core fills the middle.

## Status

**Signed off.** The whole sign-off run R05 (in `runs/`, on the layout of commit `da1f8a3`) ended in SIGNOFF PASS with 29 checks passed, and the project's own checks (`make signoff-scripts`) passed on the same layout. Nothing stands in a pending list. DRC ran the kit's main rules only, without its extra and density rules, which the sign-off command leaves out above 10,000 cells, and the SRAM macros are black boxes to DRC and LVS. `make signoff` from a clean checkout of the same commit (R06) rebuilt every result and repeated those figures exactly, with SIGNOFF PASS and all own checks passing, so the macro is signed off at the specification's figures in the frozen outline.

The RTL is frozen at commit `6954156` (see *RTL freeze* below). The figures below come from run R05 on commit `da1f8a3` unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.116 ns worst setup slack (func, slow) | R05 |
| Hold at the slow and fast corners | slack >= 0 | +0.277 ns slow, +0.058 ns fast | R05 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings listed and passing | R05 |
| Scan shift at 25 MHz | 40 ns | +0.590 ns setup, +0.058 ns hold (shift mode); all eight chains shift bit exact | R05 |
| Uncertainty | 0.25 ns setup, 0.05 ns hold | in the SDC, sdc check passes | R05 |
| Core insertion delay | <= 2.7 ns | 2.610 ns max (2.360 ns mean) at slow, 1.717 ns typical, 1.180 ns fast | R05, `make clock-report` |
| Core clock skew | <= 0.6 ns | 0.415 ns at slow, 0.319 ns typical, 0.251 ns fast | R05, `make clock-report` |
| Bank clock pin to its capture flops | <= 0.2 ns | bank 0 0.059 ns, bank 1 0.102 ns (slow corner, worst) | R05, `make clock-report` |
| Input delay on `llr_*` | 3.3 ns | constrained from the mean clock arrival, met | R05 |
| Input and output delay on `res_*` | 4.1 ns | constrained, met | R05 |
| Input and output delay on `cfg_*` | 8 ns | constrained, met | R05 |
| Outline and starting utilization | 2:1, 52% | 2388.96 x 1194.48 um, 51.79% | R01, `make utilization` |
| Pin sides | `llr_*` west, `res_*` and `cfg_*` east | held by `scripts/check_floorplan.py` | R03 |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | routing check passes, no signal wire on TopMetal1 or TopMetal2 | R05 |
| Static IR drop | <= 3% per rail | 0.046% (0.56 mV) on the workload, 30.0 mW | R05 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 unstalled cycles at K = 96, 1,969 to the header | R05 |
| Bit-exact outputs with beats every fourth cycle, cycles plus exactly those stolen | bench | `steal`, `alternate` and `workload` runs pass, RTL and routed netlist | R05 |
| Cell count | about 30,000 (limit 90,000 logic cells) | 55,116 after synthesis (51,455 logic), 70,133 placed: about twice the estimate | R01, R05 |
| DRC and LVS | no marker, no waiver | pass (main rules; extra and density rules not run) | R05 |
| Coverage | 90% lines and branches | 100% lines, 98.8% branches | R05 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 90% (six survivors, listed in `doc/verification.rst`) | R05 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit benches, the top-level bench on the simulator, the sign-off checks of the design, bench and mutants (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,mutants`), and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout.

`make signoff` rebuilds everything from a clean checkout to the GDS and the hand-off views, runs the whole sign-off (`signoff run signoff/lahti_bcd.toml`) and then the project's own checks (`make signoff-scripts`: scan shift through every chain, unknown values after reset, clock insertion delay and skew at every corner, bank clock skew, starting utilization). Other targets: `bench`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views`, `images`.

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the platform views), OpenROAD, KLayout, Verilator, Python 3 with pytest, and the machine's `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its runs |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | generated cases, model tests, unit benches, scan and unknown-value benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, scan, grid, placement, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table and records of the runs that decided something |

## RTL freeze

The RTL was frozen at commit `6954156`, after the first whole sign-off runs found no fault in it. The frozen outline is a die of 2388.96 x 1194.48 um (2,853,564.94 um2) with a core of 2373.60 x 1179.36 um. From the freeze on, a change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit and in `runs/`.
