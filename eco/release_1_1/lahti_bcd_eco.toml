# release 1.1: the functional ECO on the routed release 1.0, with the same limits
include = "signoff/lahti_bcd.limits.toml"
name = "lahti_bcd-eco"
design = "build/eco/design.json"
patience = 3

# synth is the patched RTL synthesized alone, the source of the ECO's new logic
[files]
synth = "build/eco/flow/synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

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

# faults of the release 1.1 change, each planted in the patched copy of the RTL and caught by the descriptors run on
# the project's simulator, since a build of the sign-off's bench for each fault, side by side, exhausts the machine's memory
[[fault]]
name = "eco_clear_overflow_clears_rejected"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_clear_overflow_clears_rejected.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_clear_rejected_clears_overflow"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_clear_rejected_clears_overflow.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_clear_rejected_ignored"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_clear_rejected_ignored.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_clear_waits_for_abort"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_clear_waits_for_abort.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_desc_hi_kept"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_desc_hi_kept.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_full_queue_not_rejected"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_full_queue_not_rejected.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_full_queue_sets_rejected"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_full_queue_sets_rejected.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_lte_k_24_rejected"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_lte_k_24_rejected.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_nr_k_above_range"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_nr_k_above_range.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_rejected_no_reset"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_rejected_no_reset.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_rejected_push_queued"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_rejected_push_queued.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_rejected_push_steals"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_rejected_push_steals.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_rejected_sees_pop"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_rejected_sees_pop.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_reset_in_range"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_reset_in_range.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_table_below_256"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_table_below_256.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_table_end_512"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_table_end_512.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "eco_table_end_floor"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/eco_table_end_floor.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

# the routed release 1.0 is the start: no port, pin, outline, clock tree or placed cell may change but those the
# patch names
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the two new registers join the core clock tree, and the cells of the old read path of STATUS[7] are removed
except = [
  "u_sched.desc_in_range$_DFFE_PP0P_", "u_sched.rejected$_DFFE_PP0P_",
  "_060077_", "_065499_", "_065696_", "_065697_", "_065698_", "_065699_",
  "rebuffer1", "rebuffer135", "rebuffer156", "rebuffer170", "rebuffer191", "rebuffer23", "rebuffer60", "rebuffer85",
]
reason = "the ECO adds the registers desc_in_range and rejected on clk, and STATUS[7] replaces the constant read path of release 1.0"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 400
