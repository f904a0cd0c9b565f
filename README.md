# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Floorplan of lahti_bcd, 2388.96 x 1194.48 um, with the standard cells coloured by unit](doc/layout.png)

The picture is the routed layout of release 1.0 (commit `bbe8369`, run R13) at 3 um a pixel, made by `make doc/layout.png`, with the standard cells coloured by unit and the supply straps left out. The LLR banks and the survivor memory form the west column and the four path memories the east column. The polar engine fills the middle column and the east band, and the Viterbi engine lies between bank 1 and the survivor memory. The scheduler, result unit and register port lie in the northern half, none of them at the east edge (*Lahti-BCD specification*, section *Unit placement*). Release 1.1 differs from it only in the 75 cells of its ECO, which `doc/eco_cells.png` shows on the routed layout around them.

## Status

**Release 1.1, signed off, together with release 1.0, by one `make signoff` from a clean checkout (R19).** Release 1.1 is commit `5f8d237`. It drops a descriptor push whose fields lie outside the interface's ranges and records it in a new sticky bit, `STATUS[7]`, which `CONTROL[2]` clears (*Interface*, section *Rejected descriptors*). Every sequence of accesses without a rejected push behaves as in release 1.0, cycle for cycle. The change is a functional ECO on the routed database of release 1.0, whose RTL, constraints and layout scripts are unchanged: the RTL, bench and model changes are patches in `eco/`, and `flow/function_eco.tcl` adds 75 cells in free sites and removes 14, moves and resizes none, and reroutes 189 nets (*Lahti-BCD specification*, section *Release 1.1 ECO*, and `doc/eco_cells.png`). In R19, `make signoff` rebuilt both releases in a fresh clone with an empty build folder and home; the whole sign-off runs of release 1.0 (`signoff run signoff/lahti_bcd.toml`) and of the ECO (`signoff run signoff/lahti_bcd_eco.toml`) ended in SIGNOFF PASS, with 30 and 31 checks passed and nothing on a pending list, the project's own checks passed on both layouts, and the routed ECO netlist was proved equal to the patched RTL. The ECO's own sign-off run with `--record` (R16, commit `268df71`) passed before the bench part `push_meets_pop` was added; R19 rebuilt the same layouts, bit for bit.

Closed in release 1.1: descriptors outside the ranges have a defined outcome, reviewed before the RTL was written (E1 to E8 in *Design review*, each fixed case with a bench part); the ECO's sign-off holds the ports, pins, pin order, outline, clock tree and placement of release 1.0 with only the two new registers and the 14 removed cells freed; the bench has a twelfth run, `descriptors`, whose part `push_meets_pop` sweeps a push across the edge at which the head of a full queue leaves (R18), and seventeen planted faults of the change are each caught; `make signoff` from a clean checkout signs off both releases (R19); and the 1.1 views were written and checked once against the flat block (R17), with the same result as release 1.0's (R11).

Still open, and listed under *Known weaknesses*: the cell count, two mutants that no input can catch, three survivors of a review draw of mutants that want better tests, three checks that no planted fault reaches first, the cases of the review that the interface leaves undefined, the register port's distance from its pins, one port of the slow timing model outside the views check's tolerance (on the safe side), and the density rules, which were not run.

Release 1.0's figures come from its release run R13 on commit `bbe8369`, and release 1.1's from the ECO's sign-off run R16 on commit `268df71`, unless a row names another run. R19 on commit `5f8d237` rebuilt both layouts with the same content and repeated every figure, except the planted faults of release 1.1, which it raised to 17.

| Target | Limit | Release 1.0 (R13) | Release 1.1 (R16) | Run |
| --- | --- | --- | --- | --- |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.243 ns worst setup slack (func, slow) | +0.243 ns | R13, R16 |
| Hold at the slow and fast corners | slack >= 0 | +0.263 ns slow, +0.063 ns fast | +0.263 ns slow, +0.063 ns fast | R13, R16 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings listed and passing, `cfg_rst_n` reaches no `clk` register | the same | R13, R16, `make reset-reach` |
| Scan shift at 25 MHz | 40 ns | +5.534 ns setup at a data pin, +0.982 ns recovery from `rst_n`, +0.063 ns hold; all eight chains shift bit exact (6 x 1,187 and 1 x 1,181 flops on `clk`, 83 on `cfg_clk`) | the same slack; chain 2 holds the two new registers (5 x 1,187, 1 x 1,189 and 1 x 1,181 on `clk`, 83 on `cfg_clk`) | R13, R16 |
| Uncertainty | 0.25 ns setup, 0.05 ns hold | in the SDC, sdc check passes | the same SDC | R13, R16 |
| Core insertion delay | <= 2.7 ns | 2.342 ns max (2.080 ns mean) at slow | 2.341 ns max (2.080 ns mean) | R13, R16, `make clock-report` |
| Core clock skew | <= 0.6 ns | 0.359 ns at slow | 0.358 ns | R13, R16, `make clock-report` |
| Bank clock pin to its capture flops | <= 0.2 ns | bank 0 0.107 ns, bank 1 0.081 ns (slow, worst) | the same | R13, R16, `make clock-report` |
| Port delays on `llr_*`, `res_*`, `cfg_*` | 3.3, 4.1, 8 ns | constrained from the mean clock arrival, met | the same | R13, R16 |
| Outline and starting utilization | 2:1, 52%, die area at most 2,853,565 um2 | 2388.96 x 1194.48 um (2,853,564.94 um2, goal passes), 51.84% | the same outline, 51.93% from the patched RTL's synthesis | R13, R16, `make utilization` |
| Pin sides and routing layers | `llr_*` west, `res_*` and `cfg_*` east; signals Metal1 to Metal5, TopMetal2 free | held | ports, pins and pin order frozen | R13, R16 |
| Global routing | no overflow before detailed routing | 0 at every global route of the flow | incremental, no overflow | R09, R15 |
| Static IR drop | <= 3% per rail | 0.049% (0.59 mV) on VDD on the workload at 30.6 mW | 0.049% (0.59 mV) at 30.6 mW | R13, R16 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 unstalled cycles at K = 96, 1,969 to the header | the same | R13, R16 |
| Bit-exact outputs with beats every fourth cycle, cycles plus exactly those stolen | bench | every run passes on the RTL, the synthesized and the routed netlist | every run of the patched bench, `descriptors` included | R13, R16 |
| ECO: cells added, removed, resized, moved; nets rerouted | goals of the ECO's sign-off: at most 120, 30, any, 0; 400 | | 75, 14, 0, 0; 189 | R13, R16 |
| Cell count | about 30,000 (limit 90,000 logic cells) | 55,111 after synthesis (51,408 logic), 68,624 in the finished layout: about twice the estimate | 68,685 in the finished layout | R01, R16 |
| DRC and LVS | no marker, no waiver | pass; main rules in every run, main and extra rules once on the R09 layout | pass, main rules | R16, R10 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.0% branches | R13, R16 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30, one more proved equivalent), 95% (19 of 20) | 96.7% (29 of 30, one more proved equivalent), 95% (19 of 20); the same two survivors | R13, R16 |
| Planted faults | each caught | 7 of 7 | 17 of 17 (15 of 15 in R16) | R13, R19 |

The worst setup path runs from the polar control's level register through a processing element into path 0's path-memory write data, about 30 logic cells deep, and the next are bank 1's reads, whose SRAM clock-to-output takes 84% of the period. No path through the ECO's cells comes within 1.1 ns of them (R15). Of the 237,000 um2 that the layout adds to the synthesized cells, half is the swap to scan flops, a fifth the clock tree, a sixth the buffers of timing-driven placement, and the rest limit, setup and hold repair and tie cells (R13, `make area-growth`).

## Release 1.1

Release 1.1 is commit `5f8d237`, on which `make signoff` signed off both releases from a clean checkout (R19), and which carries the tag `v1.1` where tags are kept. Its layout and netlist are those of commit `268df71`, on which the ECO's sign-off run R16 was made; the commits between add the bench part `push_meets_pop` with two planted faults and change how CI runs. Later commits change only the documents, the run records and CI. Against release 1.0 it changes the scheduler by the patch `eco/rtl.patch` and the layout by the ECO stage, and nothing else that integration receives: the ports, pins, outline, clock tree, constraints and every placed cell of release 1.0 are kept.

- Function: a descriptor push is rejected when `K` lies outside 32 to 96 (NR) or 24 to 64 (LTE), or an NR table starts below word 256 or ends above word 511. It is dropped as a push into a full queue is, sets `STATUS[7]`, and still updates the staged `DESC_HI`. Firmware clears the bit with `CONTROL[2]`.
- Layout: two new registers on `clk` (scan flops in chain 2), the range check and the read path of `STATUS[7]`, one gate on the push enable and eight fanout buffers; the 14 cells of the old constant read path of `STATUS[7]` are removed.
- Views, written by `make eco-views` into `build/eco/flow/views/` from the ECO layout: the same set as release 1.0. The pins agree with the GDS, and the timing models agree with the flat block within 0.02 ns at every budgeted port but `llr_valid` at the slow corner, as in release 1.0 (R17). The clock latency of the models is within 1 ps of release 1.0's.
- Not run or still listed: the kit's density rules and extra DRC rules, the SRAM macros' insides, and the weaknesses below.

## Release 1.0

Release 1.0 is commit `6bfb631`, which carries the tag `v1.0` where tags are kept. Its sources and layout scripts are those of commit `bbe8369`, on which both release runs were made. `make gds` rebuilds its routed database, which is the start of the release 1.1 ECO, and `make signoff` signs it off again in every run.

- Signed off: `signoff run signoff/lahti_bcd.toml --release` (R13) ended in SIGNOFF PASS with nothing on a pending list, and the project's own checks passed on the same layout. `make signoff` from a clean checkout (R14) ended the same way, with the same figures.
- Views, written by `make views` into `build/flow/views/`: the merged GDS, the abstract LEF, Liberty models at the slow (1.08 V, 125 C) and fast corners with the clock latency, the routed netlist with its scan chains, SPEF at both corners, a stand-alone SDC for each mode and the scan description. *Integration notes* lists them with the model each rests on.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It makes the patched copy of release 1.1, then starts the sign-off checks of release 1.0's design, bench, coverage and mutants (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`, on twelve cores) and, beside them, runs the model's tests, the unit benches, the top-level bench on the simulator, the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout, and for release 1.1 the copy's model tests and bench, its synthesis and the early sign-off of that netlist (`make eco-ci-checks`). The sign-off's bench, coverage and mutant checks of release 1.1 are not in CI: run beside release 1.0's, they kept a CI run of commit `5f8d237` in the mutant check for over 44 minutes, when it was stopped. They run in `make signoff`. A CI run on a clean checkout of commit `e280364` with an empty home folder passed in 1,266 s, still above the aim of 20 minutes: the sign-off's build of the bench, about 18 minutes of one compiler process, sets its length.

`make signoff` rebuilds everything from a clean checkout: the layout of release 1.0 and its views, the ECO of release 1.1 and its views, then both whole sign-off runs side by side (`signoff run signoff/lahti_bcd.toml` and `signoff run signoff/lahti_bcd_eco.toml`), the project's own checks on each layout (`make signoff-scripts` and `make eco-signoff-scripts`: scan shift through every chain, unknown values after reset, clock insertion delay and skew at every corner, bank clock skew, starting utilization, and the reach of the configuration reset), and the equivalence proof of the routed ECO netlist against the patched RTL (`make eco-equivalence`). Other targets: `bench`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds`, `views`, `views-check`, `images`, `unit-placement`, `area-growth`, `worst-paths`, `exception-endpoints`, and for release 1.1 `eco-source`, `eco-bench`, `eco-synth`, `eco-gds`, `eco-equivalence`, `eco-views`, `eco-views-check`, `eco-signoff-scripts` and `doc/eco_cells.png`.

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the platform views), OpenROAD, KLayout, Verilator, GNU patch, Python 3 with NumPy, pytest and py3gpp 0.6.0 (for the case generator), and the machine's `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its runs |
| `eco/` | release 1.1: the RTL, bench and model changes as patches on release 1.0 |
| `model/` | bit-exact Python reference model, the case generator and the 3GPP-chain cases |
| `tests/` | generated cases, model tests, unit benches, scan and unknown-value benches, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, scan, grid, placement, clock tree, routing, finishing, the release 1.1 ECO stage, views and picture scripts |
| `scripts/` | the project's own checks, the derivation of the release 1.1 patch, the views' post-processing and check, and the layout analyses |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | sign-off configurations of release 1.0 and of the release 1.1 ECO with their planted faults, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table and records of the runs that decided something |

## RTL freeze

The RTL was frozen at commit `6954156`, after the first whole sign-off runs found no fault in it. The frozen outline is a die of 2388.96 x 1194.48 um (2,853,564.94 um2) with a core of 2373.60 x 1179.36 um, and the specification's limits hold it as a goal. From the freeze on, a change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit and in `runs/`. The RTL has changed since only for three findings of the second design review (a transmission taken whole, a tagged abort and a register crossing that the configuration reset cannot disturb), at commits `9924310`, `b609df1` and `26e4c39`, recorded in run R07. Release 1.0 has the same RTL, and the outline is unchanged. Release 1.1 leaves `rtl/` as it is and changes the scheduler by the patch `eco/rtl.patch` on a copy, for the change that its review fixed (E1 to E8 in *Design review*).

## Known weaknesses

- The cell count is about twice the plan's estimate of 30,000, with `ACS_UNITS` at 32. The polar engine's four-way copy multiplexers take about 10,000 cells. The design was neither padded nor cut.
- Two mutants survive every bench run of both releases: the `n_lvl` comparison of the polar schedule stuck at 1, and `reorder_write` enabled outside the reorder state. Neither changes any output for a valid input (*Verification*, section *Mutation check*), but the mutation check's proof does not settle the first within its time limit. The second shows only for LTE descriptors with `K` of 83 to 85, which release 1.1 rejects, so in release 1.1 no input reaches it.
- A review draw of mutants (`--seed 2`, R21) on the release 1.1 RTL and bench left three survivors, all in logic that release 1.0 shares: the core reset synchronizer's first stage never reset (the core would act one edge early after a reset, which no bench check times that closely), a mask word of the job table loaded two leaves late (no committed table has an information bit at those leaves), and `decide_frozen` stuck at 1 in path 0's path-state enable (not analysed). They want better tests, which neither release's bench has yet. That draw, like the sign-off's, put no mutant in the new scheduler lines of release 1.1.
- Three checks are never the first to fail on a planted fault: the starvation check of the start-on-beat part of `alternate`, the bit-exact decodes of `boundary_jobs` and the equality of `cycles` and `stolen` across the two passes of `rejected_between`. Each fault that would break them fails an earlier check of the same run, so the sign-off's fault check does not show them; each was made to fail once by a bad input in a copy of the bench (R20). That a configuration reset keeps `STATUS[7]` and the staged `DESC_LO` is checked but cannot be broken by a fault in the scheduler, which that reset does not reach.
- Cases of the release 1.1 review that no bench part aims at: a job table whose mask has other than `K` bits set (E5) and a `SLOT_CFG` value outside its ranges (E6), which the interface leaves undefined in both releases; and `ID` does not tell the releases apart (E7). The bench cannot name from the ports the trial of `push_meets_pop` whose push falls on the edge at which the head leaves (E3, E4), since the interface does not fix that edge against the pins; a temporary probe showed which trial it is (R18).
- The register port's cells lie in the northern half, over a millimetre west of the `cfg_*` pins on the east edge (*Lahti-BCD specification*, section *Unit placement*). The 8 ns budget is met, but the slow timing model of the release views gives `cfg_req` a setup time of 3.40 ns (against 0.30 ns at `res_ready`) and `cfg_ack` a clock-to-output time of 2.98 ns, which the chip pays for. The ECO does not move it; it is input for the next layout revision.
- In the views check of both releases, the hold slack of `llr_valid` in the slow timing model is 0.030 ns lower than in the flat block, outside the check's 0.02 ns but on the safe side (R11, R17).
- The clock-tree stage balances the bank clock pins on estimated wires, which missed a routed clock wire around the survivor memory by 0.28 ns (R12). A scripted ECO after routing balances them on extracted wires (R13); it delays the bank ports' clock gates, which raised the clock skew from 0.253 to 0.359 ns at slow.
- The SRAMs are black boxes to DRC and LVS, and the density rules and the kit's extra DRC rules were not run on the release 1.1 layout.
- The NR cases use the polarization-weight information set and a stand-in CRC interleaver, except the five cases built by the 3GPP chain through py3gpp, and the block decodes only N = 512 codes.
- CI takes about 21 minutes (1,266 s at commit `e280364`), above its aim of 20, and leaves out the sign-off's bench, coverage and mutant checks of release 1.1, which run in `make signoff`.
- The release 1.0 bench reads `$realtime` where it places a reset clear of clock edges or sorts a configuration reset by its distance from the take edge. The sign-off's simulator gives whole nanoseconds there (found while fixing R19's second attempt), so in the sign-off's runs those placements and classes can be off by up to 1 ns; the project's simulator gives them exactly. Neither release changes those parts.
