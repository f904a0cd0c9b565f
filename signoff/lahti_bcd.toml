include = "signoff/lahti_bcd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lahti_bcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lahti_bcd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_toggle", "u_cfg_port.ack_toggle"]
reason = "request and acknowledge toggles of the register port's handshake, each through a two-flop bcd_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins assert asynchronously and are released only through bcd_reset_sync chains"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "the request is held stable in cfg_clk and taken in clk only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.rdata_hold"]
reason = "read data are held stable in clk and taken in cfg_clk only after the synchronized acknowledge toggle changes"

[decks]
# over 10,000 cells the kit's extra rules are left out, as at a release
extra_rules = false

# faults of the second review, each planted on the fixed RTL
[[fault]]
patch = "tests/faults/accept_mid_transmission.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/untagged_abort.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/freeze_wrong_bank.patch"
fails = "bench"

[[fault]]
name = "held_request_reset"
patch = "tests/faults/held_request_reset.patch"
build = "make synth"
command = "make reset-reach"
says = "reach: FAIL"

# aborts held by the packet register, and a start held back by a beat stream
[[fault]]
patch = "tests/faults/held_abort_untagged.patch"
fails = "bench:run/test=queue"

[[fault]]
patch = "tests/faults/held_abort_after_start.patch"
fails = "bench:run/test=queue"

[[fault]]
patch = "tests/faults/start_waits_for_quiet_bank.patch"
fails = "bench:run/test=alternate"

# faults of the descriptor range check, each planted in the RTL and caught by the descriptors run on the project's
# simulator, since a build of the sign-off's bench for each fault, side by side, exhausts the machine's memory
[[fault]]
name = "clear_overflow_clears_rejected"
patch = "tests/faults/descriptors/clear_overflow_clears_rejected.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "clear_rejected_clears_overflow"
patch = "tests/faults/descriptors/clear_rejected_clears_overflow.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "clear_rejected_ignored"
patch = "tests/faults/descriptors/clear_rejected_ignored.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "clear_waits_for_abort"
patch = "tests/faults/descriptors/clear_waits_for_abort.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "desc_hi_kept"
patch = "tests/faults/descriptors/desc_hi_kept.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "full_queue_not_rejected"
patch = "tests/faults/descriptors/full_queue_not_rejected.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "full_queue_sets_rejected"
patch = "tests/faults/descriptors/full_queue_sets_rejected.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lte_k_24_rejected"
patch = "tests/faults/descriptors/lte_k_24_rejected.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "nr_k_above_range"
patch = "tests/faults/descriptors/nr_k_above_range.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "rejected_no_reset"
patch = "tests/faults/descriptors/rejected_no_reset.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "rejected_push_queued"
patch = "tests/faults/descriptors/rejected_push_queued.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "rejected_push_steals"
patch = "tests/faults/descriptors/rejected_push_steals.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "rejected_sees_pop"
patch = "tests/faults/descriptors/rejected_sees_pop.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "reset_in_range"
patch = "tests/faults/descriptors/reset_in_range.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "table_below_256"
patch = "tests/faults/descriptors/table_below_256.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "table_end_512"
patch = "tests/faults/descriptors/table_end_512.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "table_end_floor"
patch = "tests/faults/descriptors/table_end_floor.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

# faults of the lap overrun flag and the metal revision (release 2.1), caught by the descriptors run, which holds
# the lap overrun parts, or by the cfg_reset run for the two that release the configuration reset synchronizer one
# edge early
[[fault]]
name = "lap_overrun_at_496"
patch = "tests/faults/lap_overrun/lap_overrun_at_496.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_late"
patch = "tests/faults/lap_overrun/lap_overrun_late.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_at_lap_end"
patch = "tests/faults/lap_overrun/lap_overrun_at_lap_end.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_on_discard"
patch = "tests/faults/lap_overrun/lap_overrun_on_discard.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_clear_ignored"
patch = "tests/faults/lap_overrun/lap_clear_ignored.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_clear_wins"
patch = "tests/faults/lap_overrun/lap_clear_wins.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_read_through"
patch = "tests/faults/lap_overrun/lap_overrun_read_through.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_kept_by_core_reset"
patch = "tests/faults/lap_overrun/lap_overrun_kept_by_core_reset.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_cleared_by_cfg_reset"
patch = "tests/faults/lap_overrun/lap_overrun_cleared_by_cfg_reset.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "id_metal_revision_0"
patch = "tests/faults/lap_overrun/id_metal_revision_0.patch"
command = "make bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "cfg_reset_release_early"
patch = "tests/faults/lap_overrun/cfg_reset_release_early.patch"
command = "make bench-cfg_reset"
says = "FAIL  +test=cfg_reset"

[[fault]]
name = "cfg_pin_reset_release_early"
patch = "tests/faults/lap_overrun/cfg_pin_reset_release_early.patch"
command = "make bench-cfg_reset"
says = "FAIL  +test=cfg_reset"

# clock gates of release 3.0, each opened one edge late
[[fault]]
name = "queue_gate_late"
patch = "tests/faults/power/queue_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "slot_gate_late"
patch = "tests/faults/power/slot_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "desc_gate_late"
patch = "tests/faults/power/desc_gate_late.patch"
command = "make bench-queue"
says = "FAIL  +test=queue"

[[fault]]
name = "discards_gate_late"
patch = "tests/faults/power/discards_gate_late.patch"
command = "make bench-core_reset"
says = "FAIL  +test=core_reset"

[[fault]]
name = "counter_gate_late"
patch = "tests/faults/power/counter_gate_late.patch"
command = "make bench-lte_memory"
says = "FAIL  +test=lte_memory"

[[fault]]
name = "head_gate_late"
patch = "tests/faults/power/head_gate_late.patch"
command = "make bench-backpressure"
says = "FAIL  +test=backpressure"

[[fault]]
name = "abort_gate_late"
patch = "tests/faults/power/abort_gate_late.patch"
command = "make bench-queue"
says = "FAIL  +test=queue"

[[fault]]
name = "packet_gate_late"
patch = "tests/faults/power/packet_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "buffer_gate_late"
patch = "tests/faults/power/buffer_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "beat_gate_late"
patch = "tests/faults/power/beat_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "position_gate_late"
patch = "tests/faults/power/position_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "request_gate_late"
patch = "tests/faults/power/request_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "polar_gate_late"
patch = "tests/faults/power/polar_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "viterbi_gate_late"
patch = "tests/faults/power/viterbi_gate_late.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

# bank inputs held at the beat's values through a write
[[fault]]
name = "register_write_mask_held"
patch = "tests/faults/power/register_write_mask_held.patch"
command = "make bench-queue"
says = "FAIL  +test=queue"

[[fault]]
name = "engine_write_mask_held"
patch = "tests/faults/power/engine_write_mask_held.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

[[fault]]
name = "engine_write_data_held"
patch = "tests/faults/power/engine_write_data_held.patch"
command = "make bench-test_mode"
says = "FAIL  +test=test_mode"

# a stored -128 in the polar decoder and two reset crossings
[[fault]]
name = "polar_minus_128_as_zero"
patch = "tests/faults/input_and_reset/polar_minus_128_as_zero.patch"
command = "make unit-polar"
says = "FATAL: tests/unit/polar/tb_polar.sv"

[[fault]]
name = "take_in_link_reset"
patch = "tests/faults/input_and_reset/take_in_link_reset.patch"
command = "make unit-cfg-reset"
says = "held requests across a core reset failed"

[[fault]]
name = "freeze_async_reset"
patch = "tests/faults/input_and_reset/freeze_async_reset.patch"
build = "make synth"
command = "make bank-reset BANK_NETLIST=build/flow/synth.v"
says = "bank: FAIL"

# releases 3.0 and 3.1 keep release 2.1's footprint, built from its release commit
[frozen]
start = "build/release_2_1/src/build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the new layout must keep the outline, ports, pin shapes, pin layers, pin positions and pin order of release 2.1"

# release 3.0's power recovery, on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 26.0
