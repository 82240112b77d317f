# Pinnacle-LDPC decoder block: what the closed and the recovered layouts share
design = "design.json"

# The full run reads 170,000 cells and 900,000 fill cells
patience = 3

# Symbol memory
[[macro]]
name = "fakeram_256x64"

# Record and LLR memories
[[macro]]
name = "fakeram_256x128"

# Posterior memory halves; the kit ships only an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode carry nothing, and keep the budgets of the
# links on their clock
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The tester drives and strobes every port 4 ns from the clock in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched after placement by our own odb stage; the RTL carries the
# scan ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design, and functional mode holds scan_en and test_mode low"

# Ports the AHB slave ties or leaves unread, as the interface document sets out
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave never inserts wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]",
         "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
         "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are 32-bit words at word addresses, written only in their low 16 bits, and a transfer is told apart from idle by htrans[1] alone"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.config_acknowledge", "u_ahb_regs.status_request", "u_ahb_regs.status_acknowledge"]
reason = "four-phase handshakes of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.u_sync.meta"]
reason = "the core reset pin is asynchronous and reaches only the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_sync.q"]
reason = "the synchronized core reset is carried into the fabric domain for the status register through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_holding_term_enable", "u_ahb_regs.config_holding_noise_scale", "u_ahb_regs.config_holding_chain_length"]
reason = "configuration holding registers, loaded into the core only when the synchronized request arrives and stable until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.status_holding_released", "u_ahb_regs.status_holding_parity_event", "u_ahb_regs.status_holding_parity_errors", "u_ahb_regs.status_holding_busy"]
reason = "status holding registers, copied into the fabric domain only when the synchronized request arrives and stable until it is acknowledged"
