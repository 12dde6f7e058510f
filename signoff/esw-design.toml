[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan ports carry no function in func mode, but every port needs a delay there. They
# take the ingress budget, against whichever clock the chain behind them runs on.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The targets hold at SS (0.63 V, 100 C), so power and the drop are taken there. The 3%
# limit is then 18.9 mV a rail.
[power]
corner = "SS"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# clock-domain crossings, all in the uplink FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_uplink_fifo.write_gray", "u_uplink_fifo.read_gray", "u_uplink_fifo.request", "u_uplink_fifo.acknowledge"]
reason = "Gray pointers and the reset handshake's request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_uplink_fifo.core_active", "u_uplink_fifo.mac_active"]
reason = "each side's reset state, through a two-stage synchronizer into the other side"

[[crossing]]
scheme = "qualified"
from = ["u_uplink_fifo.ends[*].data"]
to = ["u_uplink_fifo.out_keep", "u_uplink_fifo.out_last", "u_uplink_fifo.skid_keep", "u_uplink_fifo.skid_last"]
reason = "tlast and end-byte count of each entry, read on the MAC side only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["mac_rst_n"]
modes = ["func"]
reason = "asynchronous MAC reset, released through the MAC reset synchronizer"
