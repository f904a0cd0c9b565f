# release 2.1: the metal-only change on release 2.0's spare cells, with the same limits
include = "signoff/lahti_bcd.limits.toml"
name = "lahti_bcd-2_1"
design = "build/eco/design.json"
patience = 3

# synth is the patched RTL synthesized alone, the reference of the equiv check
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

# faults of release 2.1, each planted in the patched copy and caught by one run of its bench on the project's
# simulator, as release 1.1's were: descriptors, which holds the lap overrun parts, or cfg_reset for the last two,
# which release the configuration reset synchronizer one edge early
[[fault]]
name = "lap_overrun_at_496"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_overrun_at_496.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_late"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_overrun_late.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_at_lap_end"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_overrun_at_lap_end.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_on_discard"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_overrun_on_discard.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_clear_ignored"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_clear_ignored.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_clear_wins"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_clear_wins.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_read_through"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_overrun_read_through.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_kept_by_core_reset"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_overrun_kept_by_core_reset.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "lap_overrun_cleared_by_cfg_reset"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/lap_overrun_cleared_by_cfg_reset.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "id_metal_revision_0"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/id_metal_revision_0.patch"
command = "make -C build/eco/src bench-descriptors"
says = "FAIL  +test=descriptors"

[[fault]]
name = "cfg_reset_release_early"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/cfg_reset_release_early.patch"
command = "make -C build/eco/src bench-cfg_reset"
says = "FAIL  +test=cfg_reset"

[[fault]]
name = "cfg_pin_reset_release_early"
build = "patch -p1 -s -d build/eco/src < tests/faults/eco/cfg_pin_reset_release_early.patch"
command = "make -C build/eco/src bench-cfg_reset"
says = "FAIL  +test=cfg_reset"

# release 2.0's finished layout is the start: only wires and vias may change
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 2.1 drops in for release 2.0 as a metal-only change: every cell where it was and of the same type, the clock tree and the base layers unchanged, the same footprint"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the stage tears up the wires of 41 nets, and the router moves some neighbours where the new wires need tracks; the
# spares used are counted by the project's spare census, since the sign-off has no figure for them
[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "placed_cells"
min = 69909
max = 69909
