# Lahti-BCD

Lahti-BCD is the broadcast channel decoder bank of a small-cell network-listen chip. It combines demodulated LLRs for up to eight neighbour cells, decodes NR PBCH and the PDCCH that schedules SIB1 on a CRC-aided list-of-four polar decoder (512-bit code), and LTE PBCH and PDCCH on a 64-state tail-biting Viterbi decoder, and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock, a 50 MHz register port and seven SRAM macros.

![Layout of lahti_bcd release 2.0, 2388.96 x 1194.48 um, with the standard cells coloured by unit and the spare-cell groups marked](doc/layout.png)

The picture is the routed layout of release 2.0 (run R22, commit `b764337`) at 3 um a pixel, made by `make doc/layout.png`, with the standard cells coloured by unit, the supply straps left out and each of the 35 spare-cell groups marked by an orange square. The LLR banks and the survivor memory form the west column and the four path memories the east column. The polar engine fills the middle column and the east band, and the Viterbi engine lies between bank 1 and the survivor memory. The scheduler and the register port's core end lie on the west side of the middle column, the result unit in the north of the east band, and the register port's front end in its fence at the east edge, beside the `cfg_*` pins (*Lahti-BCD specification*, sections *Unit placement* and *Register port at its pins*).

## Status

**Release 2.0, signed off by one `make signoff` from a clean checkout, with the release bars (R25).** Release 2.0 is a new layout of the block in the footprint of release 1.1: the same outline, ports, pin shapes, layers, positions and order, and the same function, cycle for cycle at every port, so it drops into the chip in place of release 1.1 (*Lahti-BCD specification*, section *Releases*). Against release 1.1 it changes three things. Release 1.1's rejected descriptors (`STATUS[7]`, `CONTROL[2]`) are in the RTL, the model and the bench instead of patches on a copy. The register port's front end is fenced beside its `cfg_*` pins, so the slow timing model gives at most 0.82 ns of setup at a `cfg_*` input and 1.01 ns of clock-to-output at a `cfg_*` output, where release 1.1 gave 3.40 and 2.98 ns (*Lahti-BCD specification*, section *Register port at its pins*). And the layout carries 35 groups of spare cells (945 cells with their ties, 11,748 um2, 1.1 % of the standard-cell area) for metal-only fixes, each with two scan flops on the clock tree, gates of the kinds that the release 1.1 ECO used, two antenna diodes and tie cells (*Lahti-BCD specification*, section *Spare cells*). A trial fix with a spare buffer changed only Metal1 to Metal3 and two via layers (`make spare-trial`, R22, R25). The plan was reviewed before its scripts were written (F1 to F14 in *Design review*).

Release 2.0 is commit `8c30a1d` (tag `v2.0` where tags are kept). In R25, `make signoff` rebuilt it in a fresh clone with an empty build folder and home: the layout of release 2.0 and its views, release 1.0's routed layout from its release commit, then the whole sign-off run with the release bars (`signoff run signoff/lahti_bcd.toml --release`), which ended in SIGNOFF PASS with 32 checks passed, the locked limits compared, the footprint held against release 1.0's layout, the figures within 2 % of `runs/signoff.csv` and nothing on a pending list, and the project's own checks, which all passed: scan shift through all eight chains, unknown values after reset, clock insertion delay and skew at three corners, bank clock skew, starting utilization, the reach of the configuration reset, the spare-cell census and the register port's timing model. It took 1,934 s. The whole sign-off run R24 (commit `9ab0b3e`, `--record`) had passed on the layout before the spare cells' supply pins were connected at placement, and recorded the figures that R25 was compared with.

Closed in release 2.0: the `cfg_*` setup and clock-to-output targets in the slow model of the 2.0 views (R22, `make port-model`); spare cells, kept by every later stage (`make spare-cells`); the footprint of release 1.1, held by the sign-off's `[frozen]` table against release 1.0's routed layout, which `make signoff` builds from its release commit, and compared pin by pin in `make check`; the views written and checked against the flat block (R22, R25); two of the three survivors of the review draw of mutants killed by new bench parts, and the third and the `n_lvl` survivor argued equivalent (R23); the bench's time reads exact in the sign-off's simulator; and a sign-off bench build of minutes instead of half an hour, which brings CI to about 5 minutes (R26).

Still open, and listed under *Known weaknesses*: the cell count, three mutants that no input can catch, the cases of the release 1.1 review that the interface leaves undefined, one port of the slow timing model outside the views check's tolerance (on the safe side), the density rules, and the supply pins, which the footprint check does not compare.

Release 2.0's figures come from the clean-checkout release run R25 on commit `8c30a1d` unless a row names another run; release 1.1's from its ECO's sign-off run R16 on commit `268df71` and its views check R17.

| Target | Limit | Release 1.1 (R16) | Release 2.0 (R25) | Run |
| --- | --- | --- | --- | --- |
| Core clock 122.88 MHz, setup at 1.08 V, 125 C with 5% OCV | 8.138 ns, slack >= 0 | +0.243 ns | +0.205 ns | R16, R25 |
| Hold at the slow and fast corners | slack >= 0 | +0.263 ns slow, +0.063 ns fast | +0.222 ns slow, +0.068 ns fast | R16, R25 |
| Configuration clock 50 MHz, asynchronous | 20 ns, bounded crossing | timed, crossings listed and passing, `cfg_rst_n` reaches no `clk` register | the same, with the crossings about 1,400 um long and within their bound | R16, R25, `make reset-reach` |
| Register port in the slow timing model of the views | setup at most 1.0 ns, clock-to-output at most 2.0 ns (release 2.0) | 3.40 ns (`cfg_req`), 2.98 ns (`cfg_ack`) | 0.82 ns (`cfg_req`), 1.01 ns (`cfg_rdata[7]`) | R17, R25, `make port-model` |
| Scan shift at 25 MHz | 40 ns | all eight chains shift bit exact (5 x 1,187, 1 x 1,189 and 1 x 1,181 on `clk`, 83 on `cfg_clk`) | +0.925 ns worst setup in shift at slow, +0.068 ns hold; all eight chains shift bit exact (6 x 1,187 and 1 x 1,183 on `clk`, 83 on `cfg_clk`), 70 spare flops on none | R16, R25 |
| Uncertainty | 0.25 ns setup, 0.05 ns hold | in the SDC, sdc check passes | the same SDC | R16, R25 |
| Core insertion delay | <= 2.7 ns | 2.341 ns max (2.080 ns mean) at slow | 2.471 ns max (2.277 ns mean) at slow | R16, R25, `make clock-report` |
| Core clock skew | <= 0.6 ns | 0.358 ns | 0.345 ns at slow | R16, R25, `make clock-report` |
| Bank clock pin to its capture flops | <= 0.2 ns | bank 0 0.107 ns, bank 1 0.081 ns (slow, worst) | bank 0 0.059 ns, bank 1 0.088 ns (slow, worst) | R16, R25, `make clock-report` |
| Port delays on `llr_*`, `res_*`, `cfg_*` | 3.3, 4.1, 8 ns | constrained from the mean clock arrival, met | the same | R16, R25 |
| Outline and starting utilization | 2:1, 52%, die area at most 2,853,565 um2 | 2388.96 x 1194.48 um, 51.93% | the same outline, 51.93% (the spares come after synthesis) | R16, R25, `make utilization` |
| Footprint of release 1.1 | outline, ports, pins, pin order | | held against release 1.0's routed layout (`[frozen]`, 4 of 4 items); 223 signal pins equal to the table | R25, `make check` |
| Pin sides and routing layers | `llr_*` west, `res_*` and `cfg_*` east; signals Metal1 to Metal5, TopMetal2 free | held | held | R16, R25 |
| Global routing | no overflow before detailed routing | incremental, no overflow | 0 at every global route of the flow | R15, R22 |
| Static IR drop | <= 3% per rail | 0.049% (0.59 mV) at 30.6 mW | 0.087% (1.04 mV) on the workload at 30.8 mW | R16, R25 |
| NR decode of a 512-bit codeword, no stalls | <= 2,200 cycles | 1,967 unstalled cycles at K = 96, 1,969 to the header | the same | R16, R25 |
| Bit-exact outputs with beats every fourth cycle, cycles plus exactly those stolen | bench | every run of the patched bench | every run passes on the RTL, the synthesized and the routed netlist | R16, R25 |
| Spare cells | about 1% of the standard-cell area, kept to the end | none | 35 groups, 945 cells, 11,748 um2 (1.1%), all in the finished layout | R22, R25, `make spare-cells` |
| Cell count | about 30,000 (limit 90,000 logic cells) | 68,685 in the finished layout | 55,563 after synthesis (51,755 logic), 69,909 in the finished layout: about twice the estimate | R22, R25 |
| DRC and LVS | no marker, no waiver | pass, main rules | pass, main rules | R16, R25 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.0% branches | R16, R25 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | 96.7% (29 of 30, one more proved equivalent), 95% (19 of 20); the same two survivors, and a review draw (`--seed 2`) 100% and 95% (R23) | R16, R25 |
| Planted faults | each caught | 17 of 17 | 24 of 24 | R19, R25 |

The worst setup path runs from bank 1's SRAM output into its capture register, whose clock-to-output takes most of the period, and the worst hold path into bank 0's data input at the fast corner (R25, `make worst-paths`). The polar engine's list sort, the worst in R24, comes next. The register port's crossings, now about 1,400 um long, keep over 7 ns of slack against their bound of one core period (R24, and the same on the R25 layout).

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

It starts the sign-off checks of the design, bench, coverage and mutants (`signoff run signoff/lahti_bcd.toml --only lock,design,bench,coverage,mutants`, on twelve cores) and, beside them, runs the model's tests, the unit benches, the top-level bench on the simulator, and the flow through global placement with its checks (pins against the table, the register port fence, synchronizer stages, scan chains and spare flops), the equivalence proof of the placed netlist and the early sign-off of the placed layout. The sign-off's build of the bench took 20 to 32 minutes of one compiler process until the bench dispatched its runs part by part (commit `9ab0b3e`). A CI run on a clean checkout of commit `85746ff` with an empty home folder passed in 301 s, against the aim of 20 minutes (R26); its sign-off checks took 142 s for the bench, 156 s for coverage and 287 s for the mutants.

`make signoff` rebuilds everything from a clean checkout: the layout of release 2.0 and its views, release 1.0's routed layout from its release commit (`make release-1.0`, which needs the clone's history), the whole sign-off run with the release bars (`signoff run signoff/lahti_bcd.toml --release`), and the project's own checks on the layout (`make signoff-scripts`: scan shift through every chain, unknown values after reset, clock insertion delay and skew at every corner, bank clock skew, starting utilization, the reach of the configuration reset, the spare-cell census and the register port's timing model). Other targets: `bench`, `unit`, `model-test`, `cases`, `synth`, `floorplan`, `place`, `check`, `cts`, `route`, `eco` (the bank clock ECO), `gds`, `views`, `views-check`, `spare-trial`, `images`, `unit-placement`, `area-growth`, `worst-paths` and `exception-endpoints`.

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the platform views), OpenROAD, KLayout with its Python module, Verilator, git, Python 3 with NumPy, pytest and py3gpp 0.6.0 (for the case generator), and the machine's `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its runs |
| `model/` | bit-exact Python reference model, the case generator and the 3GPP-chain cases |
| `tests/` | generated cases, model tests, unit benches, scan and unknown-value benches, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan with the pin table and the register port fence, scan, grid, placement with the spare cells, clock tree, routing, the bank clock ECO, finishing, the spare-cell trial, views and picture scripts |
| `scripts/` | the project's own checks, the pin table, the views' post-processing and check, and the layout analyses |
| `tools/` | everything that names a tool, and its README |
| `signoff/` | the sign-off configuration with its planted faults and footprint, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table and records of the runs that decided something |

## RTL freeze

The RTL was frozen at commit `6954156`, after the first whole sign-off runs found no fault in it. The frozen outline is a die of 2388.96 x 1194.48 um (2,853,564.94 um2) with a core of 2373.60 x 1179.36 um, and the specification's limits hold it as a goal. From the freeze on, a change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit and in `runs/`. The RTL changed for three findings of the second design review (a transmission taken whole, a tagged abort and a register crossing that the configuration reset cannot disturb), at commits `9924310`, `b609df1` and `26e4c39`, recorded in run R07, and release 1.0 has that RTL. Release 1.1 changed the scheduler by a patch on a copy, for the change that its review fixed (E1 to E8 in *Design review*). Release 2.0 takes that patch into `rtl/` (commit `78dd8b3`, R22), and nothing else in `rtl/` has changed. The outline is unchanged.

## Known weaknesses

- The cell count is about twice the plan's estimate of 30,000, with `ACS_UNITS` at 32. The polar engine's four-way copy multiplexers take about 10,000 cells. The design was neither padded nor cut.
- Three mutants survive every bench run: the `n_lvl` comparison of the polar schedule stuck at 1 and `reorder_write` enabled outside the reorder state (both in the sign-off's draw), and `decide_frozen` stuck at 1 in path 0's path-state enable (review draw, R21, R23). Each is argued in *Verification*, section *Mutation check*, to change no port for any input (`reorder_write` for any descriptor that release 1.1 and 2.0 accept), but the mutation check's proof does not settle them within its time limit.
- After a configuration reset the bench checks that a request sampled at the third edge is taken, but not that one sampled at the second edge waits, so a lost-reset mutant in the configuration reset synchronizers could survive another draw (R23).
- Three checks are never the first to fail on a planted fault: the starvation check of the start-on-beat part of `alternate`, the bit-exact decodes of `boundary_jobs` and the equality of `cycles` and `stolen` across the two passes of `rejected_between`. Each was made to fail once by a bad input in a copy of the bench (R20). That a configuration reset keeps `STATUS[7]` and the staged `DESC_LO` is checked but cannot be broken by a fault in the scheduler, which that reset does not reach.
- Cases of the release 1.1 review that no bench part aims at: a job table whose mask has other than `K` bits set (E5) and a `SLOT_CFG` value outside its ranges (E6), which the interface leaves undefined in every release; and `ID` does not tell the releases apart (E7). The bench cannot name from the ports the trial of `push_meets_pop` whose push falls on the edge at which the head leaves (E3, E4); a temporary probe showed which trial it is (R18).
- In the views check of every release, the hold slack of `llr_valid` in the slow timing model is 0.030 to 0.035 ns lower than in the flat block, outside the check's 0.02 ns but on the safe side (R11, R17, R22, R25).
- The register port's timing-model targets are met by layout-only port delays in the placement, clock-tree and routing stages. The SDC, the sign-off and the views keep the 8 ns budgets, so the sign-off does not hold the targets; `make port-model` does.
- The footprint check keeps the signal pins, ports, pin order and outline. The supply pins come from release 1.0's unchanged power grid script and are not compared.
- The spare cells were tried with a spare buffer, on both layouts of release 2.0 (R22, R25). No fix with a spare flop, and no DRC or LVS of the trial layout by the sign-off's decks, was run.
- The clock-tree stage balances the bank clock pins on estimated wires, and a scripted ECO after routing balances them on extracted wires, as in release 1.0 (R12, R13). It delays the bank ports' clock gates, which raises the clock skew.
- The SRAMs are black boxes to DRC and LVS, and the density rules and the kit's extra DRC rules were not run on the layouts of releases 1.1 and 2.0.
- The NR cases use the polarization-weight information set and a stand-in CRC interleaver, except the five cases built by the 3GPP chain through py3gpp, and the block decodes only N = 512 codes.
- The release 1.0 and 1.1 benches read `$realtime` in five places, which the sign-off's simulator gives only to the whole nanosecond there, so in their sign-off runs those reset placements and classes could be off by up to 1 ns. Release 2.0's bench reads the clock generator's own time (R23).
