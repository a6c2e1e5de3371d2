# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# CROSSINGS
# Two-stage synchronizers from sync_2ff. The top bit of each binary read
# pointer is the Gray pointer's top bit, which synthesis merged into one
# register.
[[crossing]]
scheme = "synchroniser"
from = ["lanes[*].buffer.write_gray", "lanes[*].buffer.read_gray", "lanes[*].buffer.read_pointer"]
reason = "Gray write and read pointers of each lane's elastic buffer"

[[crossing]]
scheme = "synchroniser"
from = ["deskew.arm"]
reason = "alignment arm level from the deskew unit, held until each lane acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["lanes[*].buffer.write_ack", "lanes[*].buffer.write_overflow", "lanes[*].receiver.fault", "lanes[*].receiver.in_sync", "lanes[*].lane_reset_sync.stage2"]
reason = "lane status levels into the core: arm acknowledge, overflow, code fault, character lock and the lane's reset level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.stage1", "core_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane*_rst_n"]
to = ["lanes[*].lane_reset_sync.stage1", "lanes[*].lane_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous lane resets, asserted at once and released through each lane's synchronizer"
