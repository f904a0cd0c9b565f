# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Floorplan of lahti_bcd, 2388.96 x 1194.48 um, with the standard cells coloured by unit](doc/layout.png)

The picture is the routed layout of release 1.0 (commit `bbe8369`, run R13) at 3 um a pixel, made by `make doc/layout.png`, with the standard cells coloured by unit and the supply straps left out. The LLR banks and the survivor memory form the west column and the four path memories the east column. The polar engine fills the middle column and the east band, and the Viterbi engine lies between bank 1 and the survivor memory. The scheduler, result unit and register port lie in the northern half, none of them at the east edge (*Lahti-BCD specification*, section *Unit placement*).

## Status

**Release 1.0, signed off.** The whole sign-off run R13 (`signoff run signoff/lahti_bcd.toml --release`, in `runs/`, on commit `bbe8369`) ended in SIGNOFF PASS with 31 checks passed and nothing on a pending list, and the project's own checks (`make signoff-scripts`) passed on the same layout. `make signoff` from a clean checkout of the same commit with an empty build folder (R14) rebuilt every result and ended the same way. The planted faults of the sign-off's faults check, seven in all, were each caught. DRC ran the kit's main rules in both runs and its extra rules once (R10), and the SRAM macros are black boxes to DRC and LVS.

Closed since the last release candidate (R07): the frozen outline is a goal of the specification's limits and passes; two of the four surviving mutants are caught by new cases and the other two are shown to be unobservable at the ports by any valid input; the two tagged-abort checks are seen to fail on planted faults; the abort on the start edge, a table rewritten under a queued job and the saturation of `cycles`, `stolen` and `DISCARDS` have bench parts; global routing has no overflow at any step (R09); the kit's extra DRC rules find no marker (R10); every hand-off view is written by `make views` and was checked once against the flat block (R11); and NR cases built by the 3GPP TS 38.212 chain decode bit exact. The first release runs (R12) passed the sign-off on the layout of R09 but missed the project's bank clock limit by 1 ps (0.201 ns against 0.2 ns), and a scripted ECO stage after routing closed it (R13).

Still open, and listed under *Known weaknesses*: the cell count, two mutants that no valid input can catch, the starvation check of `alternate`, a bank clock balance that needed an ECO after routing, one port of the slow timing model outside the views check's tolerance (on the safe side), and the density rules, which were not run.

The figures below come from the release run R13 on commit `bbe8369` unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.243 ns worst setup slack (func, slow) | R13 |
| Hold at the slow and fast corners | slack >= 0 | +0.263 ns slow, +0.063 ns fast | R13 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings listed and passing, `cfg_rst_n` reaches no `clk` register | R13, `make reset-reach` |
| Scan shift at 25 MHz | 40 ns | +5.534 ns setup at a data pin, +0.982 ns recovery from `rst_n`, +0.063 ns hold (shift mode); all eight chains shift bit exact (6 x 1,187 and 1 x 1,181 flops on `clk`, 83 on `cfg_clk`) | R13 |
| Uncertainty | 0.25 ns setup, 0.05 ns hold | in the SDC, sdc check passes | R13 |
| Core insertion delay | <= 2.7 ns | 2.342 ns max (2.080 ns mean) at slow, 1.524 ns typical, 1.047 ns fast | R13, `make clock-report` |
| Core clock skew | <= 0.6 ns | 0.359 ns at slow, 0.262 ns typical, 0.212 ns fast | R13, `make clock-report` |
| Bank clock pin to its capture flops | <= 0.2 ns | bank 0 0.107 ns, bank 1 0.081 ns (slow corner, worst), after the routing ECO | R13, `make clock-report` |
| Input delay on `llr_*` | 3.3 ns | constrained from the mean clock arrival, met | R13 |
| Input and output delay on `res_*` | 4.1 ns | constrained, met | R13 |
| Input and output delay on `cfg_*` | 8 ns | constrained, met | R13 |
| Outline and starting utilization | 2:1, 52%, die area at most 2,853,565 um2 | 2388.96 x 1194.48 um (2,853,564.94 um2, goal passes), 51.84% | R13, `make utilization` |
| Pin sides | `llr_*` west, `res_*` and `cfg_*` east | held by `scripts/check_floorplan.py` | R03, R09 |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | routing check passes, no signal wire on TopMetal1 or TopMetal2 | R13 |
| Global routing | no overflow before detailed routing | 0 at every global route of the flow | R09 |
| Static IR drop | <= 3% per rail | 0.049% (0.59 mV) on VDD and 0.038% on VSS, on the workload at 30.6 mW | R13 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 unstalled cycles at K = 96, 1,969 to the header | R13 |
| Bit-exact outputs with beats every fourth cycle, cycles plus exactly those stolen | bench | every run passes on the RTL, the synthesized and the routed netlist | R13 |
| Cell count | about 30,000 (limit 90,000 logic cells) | 55,111 after synthesis (51,408 logic), 68,624 in the finished layout: about twice the estimate | R01, R13 |
| DRC and LVS | no marker, no waiver | pass; main rules in every run, main and extra rules once on the R09 layout before the ECO | R13, R10 |
| Coverage | 90% lines and branches | 100% lines (1,130), 99.0% branches (503 of 508) | R13 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30, one more proved equivalent), 95% (19 of 20); two survivors that no valid input shows, listed in *Verification*, section *Mutation check* | R13 |

The worst setup path runs from the polar control's level register through a processing element into path 0's path-memory write data, about 30 logic cells deep, and the next are bank 1's reads, whose SRAM clock-to-output takes 84% of the period. Of the 237,000 um2 that the layout adds to the synthesized cells, half is the swap to scan flops, a fifth the clock tree, a sixth the buffers of timing-driven placement (2,600 of them on the core reset and `scan_en`), and the rest limit, setup and hold repair and tie cells (R13, `make area-growth`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its sources and layout scripts are those of commit `bbe8369`, on which both release runs were made. Later commits change only the run records, the documents and the analysis scripts.

- Signed off: `signoff run signoff/lahti_bcd.toml --release` (R13) ended in SIGNOFF PASS with nothing on a pending list, and the project's own checks passed on the same layout. `make signoff` from a clean checkout with an empty build folder (R14) rebuilt every result and ended in SIGNOFF PASS with all five of the project's own checks passing, with the same figures.
- Not run or still listed: the kit's density rules (the layout carries no metal fill), the SRAM macros' insides (black boxes to DRC and LVS), the extra DRC rules inside the release run (they ran once on the R09 layout, which the ECO changed only at four buffers and 27 hold cells, R10), and the weaknesses below.
- Views for integration, written by `make views` into `build/flow/views/`: the merged GDS, the abstract LEF, Liberty models at the slow (1.08 V, 125 C) and fast corners with the clock latency, the routed netlist with its scan chains, SPEF at both corners, a stand-alone SDC for each mode and the scan description. *Integration notes* lists them with the model each rests on.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit benches, the top-level bench on the simulator, the sign-off checks of the design, bench, coverage and mutants (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`), and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout.

`make signoff` rebuilds everything from a clean checkout to the GDS and the hand-off views, runs the whole sign-off (`signoff run signoff/lahti_bcd.toml`) and then the project's own checks (`make signoff-scripts`: scan shift through every chain, unknown values after reset, clock insertion delay and skew at every corner, bank clock skew, starting utilization, and the reach of the configuration reset). Other targets: `bench`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds`, `views`, `views-check`, `images`, `unit-placement`, `area-growth`, `worst-paths`, `exception-endpoints`.

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the platform views), OpenROAD, KLayout, Verilator, Python 3 with pytest and py3gpp 0.6.0 (for the case generator), and the machine's `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its runs |
| `model/` | bit-exact Python reference model, the case generator and the 3GPP-chain cases |
| `tests/` | generated cases, model tests, unit benches, scan and unknown-value benches, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, scan, grid, placement, clock tree, routing, finishing, views and picture scripts |
| `scripts/` | the project's own checks, the views' post-processing and check, and the layout analyses |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | sign-off configuration with the planted faults, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table and records of the runs that decided something |

## RTL freeze

The RTL was frozen at commit `6954156`, after the first whole sign-off runs found no fault in it. The frozen outline is a die of 2388.96 x 1194.48 um (2,853,564.94 um2) with a core of 2373.60 x 1179.36 um, and the specification's limits hold it as a goal. From the freeze on, a change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit and in `runs/`. The RTL has changed since only for three findings of the second design review (a transmission taken whole, a tagged abort and a register crossing that the configuration reset cannot disturb), at commits `9924310`, `b609df1` and `26e4c39`, recorded in run R07. Release 1.0 has the same RTL, and the outline is unchanged.

## Known weaknesses

- The cell count is about twice the plan's estimate of 30,000, with `ACS_UNITS` at 32. The polar engine's four-way copy multiplexers take about 10,000 cells. The design was neither padded nor cut.
- Two mutants survive every bench run: the `n_lvl` comparison of the polar schedule stuck at 1, and `reorder_write` enabled outside the reorder state. Neither changes any output for a valid input (*Verification*, section *Mutation check*), but the mutation check's proof does not settle the first within its time limit, and the second shows only for LTE descriptors with `K` of 83 to 85, which the interface does not allow.
- The starvation check of the start-on-beat part of `alternate` has never been the first check to fail: a fault that holds a start back through a beat stream already fails the run's first part.
- In the views check on the release layout, the hold slack of `llr_valid` in the slow timing model is 0.030 ns lower than in the flat block, outside the check's 0.02 ns but on the safe side (R11).
- The clock-tree stage balances the bank clock pins on estimated wires, which missed a routed clock wire around the survivor memory by 0.28 ns (R12). A scripted ECO after routing now balances them on extracted wires (R13); it delays the bank ports' clock gates, which raised the clock skew from 0.253 to 0.359 ns at slow.
- The SRAMs are black boxes to DRC and LVS, and the density rules were not run.
- The NR cases use the polarization-weight information set and a stand-in CRC interleaver, except the five cases built by the 3GPP chain through py3gpp, and the block decodes only N = 512 codes.
