# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Layout of lahti_bcd release 2.0, 2388.96 x 1194.48 um, with the standard cells coloured by unit and the spare-cell groups marked](doc/layout.png)

The picture is the routed layout of release 2.0 (run R22, commit `b764337`) at 3 um a pixel, made by `make doc/layout.png`, with the standard cells coloured by unit, the supply straps left out and each of the 35 spare-cell groups marked by an orange square. The LLR banks and the survivor memory form the west column and the four path memories the east column. The polar engine fills the middle column and the east band, and the Viterbi engine lies between bank 1 and the survivor memory. The scheduler and the register port's core end lie on the west side of the middle column, the result unit in the north of the east band, and the register port's front end in its fence at the east edge, beside the `cfg_*` pins (*Lahti-BCD specification*, sections *Unit placement* and *Register port at its pins*).

## Status

**Release 2.1, a metal-only change on release 2.0, is commit `84d87b1`, signed off by one `make signoff` from a clean checkout of that commit (R30): SIGNOFF PASS for release 2.0 and for release 2.1 with the release bars, 32 checks each, and the project's own checks on both layouts.** Release 2.1 flags a firmware error that release 2.0 leaves invisible and tells the releases apart by `ID`. A beat that takes a slot's write position past 511 without ending its lap, which happens when `lap_start + lap_length` is above 512, sets a sticky `STATUS[24]`, which `CONTROL[3]` clears, and `ID[3:1]` is a metal revision that reads 1 (`ID` = 0x42434433, against 0x42434431 in releases 1.0 to 2.0). In every release such a lap takes its positions modulo 512, inside its own slot (*Interface*, section *Beats*), which corrects the E6 row of the release 1.1 review. Every other register and port behaves as in release 2.0, cycle for cycle. The change uses 15 of release 2.0's spare cells (one scan flop, five `a21oi_1`, seven `inv_1`, one `nand2_1` and one `nor3_1`, in groups g17, g20, g21, g23 and g24) and changes only Metal1 to Metal5 and their vias: no cell was added, removed, moved or resized, the clock tree and every layer up to the contacts are release 2.0's, and the outline, pins and abstract are the same, so release 2.1 drops in for release 2.0 and can be carried by a new set of metal masks (R27). Its plan was reviewed before the layout script was written (R1 to R12 in *Design review*).

The sign-off of release 2.1 uses its own configuration, `signoff/lahti_bcd_2_1.toml`, with the same locked limits. Its `[frozen]` table holds ports, pins, pin order, outline, placement, clock tree and base layers against release 2.0's finished layout, which `make gds` rebuilds byte for byte, and its goals ask for no cell added, removed, moved or resized, 69,909 placed cells and at most 60 nets rerouted (55 were). In R28 and R30 every check passed, among them the DRC deck (its main rules) and the LVS deck on the ECO layout, the equivalence of the routed ECO netlist with the patched RTL, the twelve planted faults of the change, and the mutants and coverage of the patched copy. The routed ECO netlist was also proved equal to the patched RTL by the project's own proof (`make eco-equivalence`, R27, R30), and the kit's extra DRC rules, which the sign-off leaves out at a release of this size, found nothing in the ECO layout's GDS (`make eco-drc-extra-rules`, R32).

Release 2.0 stays signed off by one `make signoff` from a clean checkout of its release commit with the release bars (R25), and was signed off again, with the same layout and figures, in R30. `make signoff` from a clean checkout of commit `85939b4`, which adds four parts to release 2.1's bench (R34), ended the same way for both releases, with the same layouts and figures (R35).

Still open, and listed under *Known weaknesses*: the cell count, three mutants that no input can catch, the job-table case of the release 1.1 review that the interface leaves undefined, one port of the slow timing model outside the views check's tolerance (on the safe side), the density rules, the kit's extra DRC rules on release 1.1's layout, and the SRAMs, which are black boxes to DRC and LVS.

Release 2.1's figures come from R28 (commit `f7baca2`, whole sign-off run with `--record`), R27 (the ECO stage and its checks) and R29 (the project's own checks and the views on the R28 layout) unless a row names another run; release 2.0's from the clean-checkout release run R25 on commit `8c30a1d`. The clean-checkout release run R30 on commit `84d87b1` rebuilt both layouts and gave every one of these figures again.

| Target | Limit | Release 2.0 (R25) | Release 2.1 (R28) | Run |
| --- | --- | --- | --- | --- |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.205 ns | +0.203 ns | R25, R28 |
| Hold at the slow and fast corners | slack >= 0 | +0.222 ns slow, +0.068 ns fast | +0.222 ns slow, +0.068 ns fast | R25, R28 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings listed and passing, `cfg_rst_n` reaches no `clk` register | the same, on the same crossings | R25, R28, `make reset-reach` |
| Register port in the slow timing model of the views | setup at most 1.0 ns, clock-to-output at most 2.0 ns (from release 2.0) | 0.82 ns (`cfg_req`), 1.01 ns (`cfg_rdata[7]`) | 0.82 ns setup, 1.01 ns clock-to-output | R25, R29, `make port-model` |
| Scan shift at 25 MHz | 40 ns | +0.925 ns worst setup in shift at slow, +0.068 ns hold; all eight chains shift bit exact (6 x 1,187 and 1 x 1,183 on `clk`, 83 on `cfg_clk`), 70 spare flops on none | +0.925 ns and +0.068 ns; the same chains shift bit exact, and the flop of `STATUS[24]` is on none | R25, R28, R29 |
| Uncertainty | 0.25 ns setup, 0.05 ns hold | in the SDC, sdc check passes | the same SDC | R25, R28 |
| Core insertion delay | <= 2.7 ns | 2.471 ns max (2.277 ns mean) at slow | 2.471 ns max (2.277 ns mean) at slow | R25, R29, `make clock-report` |
| Core clock skew | <= 0.6 ns | 0.345 ns at slow | 0.345 ns at slow | R25, R29, `make clock-report` |
| Bank clock pin to its capture flops | <= 0.2 ns | bank 0 0.059 ns, bank 1 0.088 ns (slow, worst) | bank 0 0.059 ns, bank 1 0.090 ns (slow, worst) | R25, R29, `make clock-report` |
| Port delays on `llr_*`, `res_*`, `cfg_*` | 3.3, 4.1, 8 ns | constrained from the mean clock arrival, met | the same | R25, R28 |
| Outline and starting utilization | 2:1, 52%, die area at most 2,853,565 um2 | 2388.96 x 1194.48 um, 51.93% | the same outline and netlist before the spares, 51.93% | R25, R28, `make utilization` |
| Footprint | outline, ports, pins, pin order; from release 2.1 also placement, clock tree and base layers | held against release 1.0's routed layout (`[frozen]`, 4 of 4 items); supply pins equal to release 1.0's (`make footprint-supply`) | held against release 2.0's routed layout (`[frozen]`, 7 of 7 items); abstract LEF equal to release 2.0's, supply pins included (`make footprint-lef`) | R25, R27, R28, R29 |
| Pin sides and routing layers | `llr_*` west, `res_*` and `cfg_*` east; signals Metal1 to Metal5, TopMetal2 free | held | held | R25, R28 |
| Global routing | no overflow before detailed routing | 0 at every global route of the flow | incremental, no overflow | R22, R27 |
| Static IR drop | <= 3% per rail | 0.087% (1.04 mV) on the workload at 30.8 mW | 0.087% (1.04 mV) on the workload at 30.8 mW | R25, R28 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 unstalled cycles at K = 96, 1,969 to the header | the same | R25, R28 |
| Bit-exact outputs with beats every fourth cycle, cycles plus exactly those stolen | bench | every run passes on the RTL, the synthesized and the routed netlist | every run of the patched bench passes on the patched RTL, its synthesized netlist and the routed ECO netlist | R25, R28 |
| Spare cells | about 1% of the standard-cell area, kept to the end | 35 groups, 945 cells, 11,748 um2 (1.1%), all in the finished layout | 15 used, 685 left (see *Release 2.1*) | R25, R27, `make spare-cells` |
| Cell count | about 30,000 (limit 90,000 logic cells) | 55,563 after synthesis (51,755 logic), 69,909 in the finished layout: about twice the estimate | 69,909 in the finished layout, none added; the patched RTL synthesizes alone to 55,605 | R25, R28 |
| DRC and LVS | no marker, no waiver | pass, main rules; the kit's extra rules pass too (R32) | pass, main rules, on the ECO layout; the kit's extra rules pass too (R32) | R25, R28, R30, R32 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.0% branches, on the patched copy | R25, R28 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30, one more proved equivalent), 95% (19 of 20) | 96.7% (29 of 30), 95% (19 of 20), on the patched copy; the survivors are the `n_lvl` comparison and `reorder_write`, as in release 2.0 | R25, R28 |
| Planted faults | each caught | 24 of 24 | 12 of 12 of the change | R25, R28 |

The worst setup path runs from bank 1's SRAM output into its capture register, whose clock-to-output takes most of the period, and the worst hold path into bank 0's data input at the fast corner (R25, `make worst-paths`). Release 2.1 leaves them as they are. Its new paths keep 1.17 ns of setup slack or more at the slow corner and 0.34 ns of hold slack or more at the fast one (R27).

## Release 2.1

Release 2.1 is commit `84d87b1` (tag `v2.1` where tags are kept), signed off by `make signoff` from a clean checkout of it (R30). Later commits change the documents and the run records, add the extra-rules DRC targets (`make eco-drc-extra-rules`, `make drc-extra-rules`) and add four parts to release 2.1's bench (R34); the RTL and model patches, the layout scripts and the gate list are those of `84d87b1`. It is release 2.0 with the metal-only change of R27, and it drops in for release 2.0: every cell where it was and of the same type, the base layers, clock tree, outline, pins and abstract unchanged, and only wires and vias changed.

- Function: a beat that takes a slot's position past 511 without ending its lap sets `STATUS[24]`, which `CONTROL[3]` (`clear_lap_overrun`) clears and a core reset clears, and which a configuration reset leaves. A set and a clear on one edge leave it set. `ID[3:1]` is the metal revision: 0 in releases 1.0 to 2.0, 1 in release 2.1, so `ID` reads 0x42434433. A later metal change steps it by moving the `A2` wire of a spare `a21oi_1` between its group's tie-low and tie-high nets (*Lahti-BCD specification*, section *Releases*).
- Layout: the stage `flow/metal_eco.tcl` wires the gate list `flow/metal_eco.gates` onto release 2.0's spares and reroutes only the touched nets. The flop of `STATUS[24]` stays off the scan chains, since stitching it in metal would change a chain's length and the scan description that integration holds; it is reached through the register port, and the chip's scan capture must mask `rdata_hold[24]` (*Integration notes*, section *Releases*).
- Spares left, of 35 groups: 69 `sdfrbpq_1` scan flops, 65 `a21oi_1`, 70 `o21ai_1`, 35 `a22oi_1`, 69 `nand2_1`, 70 `nor2_1`, 35 `nand3_1`, 34 `nor3_1`, 63 `inv_1`, 35 `xnor2_1`, 35 `mux2_1`, 35 `buf_2` and 70 antenna diodes (685 cells). No tie cell was left without a load.
- RTL, model and bench: patches in `eco/` that `make eco-source` applies to a copy of the project in `build/eco/src`; release 2.0's `rtl/`, `model/` and `tb/` are unchanged.
- Views, written by `make eco-views` into `build/eco/flow/views/`: the same set as release 2.0's, from the ECO layout. They were checked once against the flat block (R29): pins agree with the GDS, the fast model lies within 0.02 ns of the flat block at all 219 budgeted ports, and the slow model does too but for `llr_valid`'s hold slack, 0.035 ns lower in the model (on the safe side), as in every release. The abstract LEF equals release 2.0's, supply pins and obstructions included (`make footprint-lef`).

To rebuild the releases:

| Release | Commit | Command |
| --- | --- | --- |
| 2.1 | `84d87b1`, or this one, whose release 2.1 layout scripts, gate list and RTL patch are unchanged | `make eco-gds` (layout), `make eco-views` (views), `make signoff` (both 2.0 and 2.1 and their checks) |
| 2.0 | `8c30a1d`, or this one, whose release 2.0 scripts are unchanged | `make gds`, `make views` |
| 1.1 | `5f8d237` | `make eco-gds` in a checkout of that commit |
| 1.0 | `6bfb631` | `make gds` in a checkout of that commit, or `make release-1.0` here |

## Release 2.0

Release 2.0 is commit `8c30a1d` (tag `v2.0` where tags are kept), signed off by `make signoff` from a clean checkout of it (R25). Later commits change only the documents, the run records and the placement check, which now measures synchronizer stages between flops only (it had also measured a tie cell named after a first stage). Against release 1.1 it changes the RTL only by taking in release 1.1's patch (the twenty RTL files equal release 1.0's with that patch applied, R22), and the layout throughout. Integration receives the same footprint and new timing views.

- Function: that of release 1.1. A descriptor push is rejected when `K` lies outside 32 to 96 (NR) or 24 to 64 (LTE), or an NR table starts below word 256 or ends above word 511. It is dropped as a push into a full queue is, sets `STATUS[7]`, and still updates the staged `DESC_HI`. Firmware clears the bit with `CONTROL[2]`.
- Layout: the pins are placed from a table written from release 1.0's routed layout (`flow/pins.tcl`), the register port's `cfg_clk` front end (86 registers, 285 cells and the 79 pin buffers) lies in a 120 x 151 um fence at the east edge, the placement, clock-tree and routing stages repair the `cfg_*` ports against the model's targets with layout-only port delays, and 35 spare-cell groups lie on a 300 um grid and a 150 um grid over the scheduler, the register port's core end and the result unit. The rest of the flow is release 1.0's, the bank clock ECO after routing included.
- Views, written by `make views` into `build/flow/views/`: the same set as release 1.0's. The `cfg_clk` clock tree path of the slow model falls from 0.68 to 0.38 ns, so the chip must time release 2.0 again with its own views (*Integration notes*, section *Releases*). The views check (R22, and again on the final layout in R25) gives the same result as for the earlier releases: every budgeted port within 0.02 ns but `llr_valid`'s hold slack at the slow corner (0.035 ns lower in the model, on the safe side).

## Release 1.1

Release 1.1 is commit `5f8d237` (tag `v1.1` where tags are kept), signed off together with release 1.0 by `make signoff` from a clean checkout of that commit (R19). It is the routed database of release 1.0 with a functional ECO that adds 75 cells and removes 14, moves none and reroutes 189 nets, and its RTL, bench and model changes are patches on a copy of the project. To rebuild it, check out that commit and run `make eco-gds` (layout) or `make signoff` (both releases and their sign-off).

## Release 1.0

Release 1.0 is commit `6bfb631`, which carries the tag `v1.0` where tags are kept. Its sources and layout scripts are those of commit `bbe8369`, on which both release runs were made. To rebuild it, check out that commit and run `make gds`. From release 2.0 on, `make release-1.0` builds it in `build/release_1_0` from the commit, as the start of the footprint check.

- Signed off: `signoff run signoff/lahti_bcd.toml --release` (R13) ended in SIGNOFF PASS with nothing on a pending list, and the project's own checks passed on the same layout. `make signoff` from a clean checkout (R14) ended the same way, with the same figures.
- Views, written by `make views` into `build/flow/views/`: the merged GDS, the abstract LEF, Liberty models at the slow (1.08 V, 125 C) and fast corners with the clock latency, the routed netlist with its scan chains, SPEF at both corners, a stand-alone SDC for each mode and the scan description. *Integration notes* lists them with the model each rests on.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It first builds release 2.1's patched copy (`make eco-source`). It then starts the sign-off checks of the design, bench, coverage and mutants of release 2.0 (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`, on twelve cores) and, beside them, runs the model's tests, the unit benches, the top-level bench on the simulator, and the flow through global placement with its checks (pins against the table, the register port fence, synchronizer stages, scan chains and spare flops), the equivalence proof of the placed netlist and the early sign-off of the placed layout. Then the same sign-off checks run on release 2.1's configuration, beside the patched copy's model tests and bench (`make eco-ci-checks`). The sign-off's build of the bench took 20 to 32 minutes of one compiler process until the bench dispatched its runs part by part (commit `9ab0b3e`). A CI run on a clean checkout of commit `85746ff` with an empty home folder passed in 301 s, against the aim of 20 minutes (R26); its sign-off checks took 142 s for the bench, 156 s for coverage and 287 s for the mutants. With release 2.1's patched copy, a CI run on a clean checkout of commit `84d87b1` passed in 621 s, with a layout build beside it for the first ten minutes, one on commit `cd22cbd` in 678 s and one on commit `85939b4`, with the bench parts of R34 and a layout build beside it, in 756 s (R31); each release's part takes about as long as its mutant check, about five minutes.

`make signoff` rebuilds everything from a clean checkout: the layout of release 2.0 and its views, release 1.0's routed layout from its release commit (`make release-1.0`, which needs the clone's history), release 2.1's patched copy, its synthesis, its metal-only stage on release 2.0's finished layout and its views, then the whole sign-off run of each release with the release bars (`signoff run signoff/lahti_bcd.toml --release`, then `signoff run signoff/lahti_bcd_2_1.toml --release`), and the project's own checks on both layouts (`make signoff-scripts` and `make eco-signoff-scripts`: scan shift through every chain, unknown values after reset, clock insertion delay and skew at every corner, bank clock skew, starting utilization, the reach of the configuration reset, the spare-cell census with the used spares, and the register port's timing model), the equivalence proof of release 2.1's routed netlist (`make eco-equivalence`), release 2.0's supply pins against release 1.0's (`make footprint-supply`) and release 2.1's abstract against release 2.0's (`make footprint-lef`). Other targets: `bench`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `check`, `cts`, `route`, `eco` (the bank clock ECO), `gds`, `views`, `views-check`, `spare-trial`, `eco-source`, `eco-bench`, `eco-synth`, `eco-gds`, `eco-views`, `eco-views-check`, `eco-equivalence`, `drc-extra-rules` and `eco-drc-extra-rules` (the kit's extra DRC rules, about an hour each), `doc/metal_eco.png`, `images`, `unit-placement`, `area-growth`, `worst-paths` and `exception-endpoints`.

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the platform views), OpenROAD, KLayout with its Python module, Verilator, git, Python 3 with NumPy, pytest and py3gpp 0.6.0 (for the case generator), and the machine's `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its runs |
| `eco/` | release 2.1's patches of the RTL, the model and the bench, applied to a copy |
| `model/` | bit-exact Python reference model, the case generator and the 3GPP-chain cases |
| `tests/` | generated cases, model tests, unit benches, scan and unknown-value benches, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan with the pin table and the register port fence, scan, grid, placement with the spare cells, clock tree, routing, the bank clock ECO, finishing, the spare-cell trial, release 2.1's metal-only stage and gate list, views and picture scripts |
| `scripts/` | the project's own checks, the pin table, the views' post-processing and check, and the layout analyses |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | the sign-off configurations of releases 2.0 and 2.1 with their planted faults and footprints, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table and records of the runs that decided something |

## RTL freeze

The RTL was frozen at commit `6954156`, after the first whole sign-off runs found no fault in it. The frozen outline is a die of 2388.96 x 1194.48 um (2,853,564.94 um2) with a core of 2373.60 x 1179.36 um, and the specification's limits hold it as a goal. From the freeze on, a change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit and in `runs/`. The RTL changed for three findings of the second design review (a transmission taken whole, a tagged abort and a register crossing that the configuration reset cannot disturb), at commits `9924310`, `b609df1` and `26e4c39`, recorded in run R07, and release 1.0 has that RTL. Release 1.1 changed the scheduler by a patch on a copy, for the change that its review fixed (E1 to E8 in *Design review*). Release 2.0 takes that patch into `rtl/` (commit `78dd8b3`, R22), and nothing else in `rtl/` has changed. Release 2.1 changes the ingest, the scheduler and the top by a patch on a copy (`eco/rtl.patch`), for the change that its review fixed (R1 to R12 in *Design review*), made in metal alone. The outline is unchanged.

## Known weaknesses

- The cell count is about twice the plan's estimate of 30,000, with `ACS_UNITS` at 32. The polar engine's four-way copy multiplexers take about 10,000 cells. The design was neither padded nor cut.
- Three mutants survive every bench run: the `n_lvl` comparison of the polar schedule stuck at 1 and `reorder_write` enabled outside the reorder state (both in the sign-off's draw), and `decide_frozen` stuck at 1 in path 0's path-state enable (review draw, R21, R23). Each is argued in *Verification*, section *Mutation check*, to change no port for any input (`reorder_write` for any descriptor that release 1.1 and 2.0 accept), but the mutation check's proof does not settle them within its time limit.
- Release 2.0's bench checks that a request sampled at the third edge after a configuration reset is taken, but not that one sampled at the second edge waits. Release 2.1's bench checks it, and a synchronizer released one edge early after a configuration reset alone passes release 2.0's bench and fails only that check (R28).
- Three checks are never the first to fail on a planted fault: the starvation check of the start-on-beat part of `alternate`, the bit-exact decodes of `boundary_jobs` and the equality of `cycles` and `stolen` across the two passes of `rejected_between`. Each was made to fail once by a bad input in a copy of the bench (R20). That a configuration reset keeps `STATUS[7]` and the staged `DESC_LO` is checked but cannot be broken by a fault in the scheduler, which that reset does not reach.
- A job table whose mask has other than `K` bits set (E5 of the release 1.1 review), and `SLOT_CFG` values outside their ranges other than a lap past 511, are left undefined in every release, and no bench part aims at them. `ID` tells release 2.1 from the earlier releases, but not releases 1.0 to 2.0 apart (E7). The bench cannot name from the ports the trial of `push_meets_pop` whose push falls on the edge at which the head leaves (E3, E4); a temporary probe showed which trial it is (R18).
- In the views check of every release, the hold slack of `llr_valid` in the slow timing model is 0.030 to 0.035 ns lower than in the flat block, outside the check's 0.02 ns but on the safe side (R11, R17, R22, R25).
- The register port's timing-model targets are met by layout-only port delays in the placement, clock-tree and routing stages. The SDC, the sign-off and the views keep the 8 ns budgets, so the sign-off does not hold the targets; `make port-model` does.
- The sign-off's footprint items leave the supply pins out. The project's own comparisons hold them: release 2.0's against release 1.0's and release 2.1's abstract against release 2.0's.
- In release 2.1 the flop of `STATUS[24]` is a spare flop on no scan chain. It loads its functional input in shift mode and is not controlled at the chip's scan capture, so `rdata_hold[24]` must be masked there. Release 2.1's bench does not aim at an LTE decode on a slot whose lap overruns, or at a start beat taken just after a core reset, whose outcome the interface leaves undefined. The bench of the release commit `84d87b1` also left out an NR decode on such a slot, a beat at position 504 during a core reset, a `CONTROL[3]` write cut by a configuration reset and `CONTROL[3]` beside an abort that waits for the packet register; four later parts aim at them (R34). Its set-and-clear sweep and the cut-clear part rest on rules that the interface implies without stating them (*Verification*, section *Release 2.1*).
- Release 2.1's layout taps twelve nets of release 2.0 by their generated names. `make gds` rebuilds release 2.0 byte for byte at the pinned thread count (R25, R27), and the stage stops if a tapped net's driver differs, but a tool version that renamed nets would need the gate list redone.
- The clock-tree stage balances the bank clock pins on estimated wires, and a scripted ECO after routing balances them on extracted wires, as in release 1.0 (R12, R13). It delays the bank ports' clock gates, which raises the clock skew.
- The SRAMs are black boxes to DRC and LVS, and the density rules were not run on any layout. The kit's extra DRC rules ran on the GDS of releases 1.0 (R10), 2.0 and 2.1 (R32), and not on release 1.1's. The sign-off runs of every release ran the main rules.
- Compiled by Verilator with random start values for every register and unknown value (`--x-initial unique`, `--x-assign unique`, `+verilator+rand+reset+2`), bench runs stop at 2 ns for some seeds, because `res_valid`, or `cfg_ack` and `cfg_rdata`, are not low 1 ns after their reset pin falls (four of six seeds of `workload`, on the benches of releases 2.0 and 2.1 alike, R33). A probe showed why: where a reset synchronizer's last stage starts at 0, the synchronized reset never falls, and Verilator, which runs the RTL's registers on its falling edge, leaves them at their start values until the next clock edge. The layout's flops are cleared by the level of their reset pin, so this is reasoned to be the simulator's model and not a fault of the block, but no gate-level run with random start values was made. With the simulator's default start values, as in the sign-off's bench check, every run passes.
- The NR cases use the polarization-weight information set and a stand-in CRC interleaver, except the five cases built by the 3GPP chain through py3gpp, and the block decodes only N = 512 codes.
- The release 1.0 and 1.1 benches read `$realtime` in five places, which the sign-off's simulator gives only to the whole nanosecond there, so in their sign-off runs those reset placements and classes could be off by up to 1 ns. Release 2.0's bench reads the clock generator's own time (R23).
