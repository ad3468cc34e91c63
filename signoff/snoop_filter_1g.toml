# The 1.0 GHz speed grade of the snoop filter: the same layout as the 850 MHz grade of
# signoff/snoop_filter.toml, with the core clock at 1.0 GHz.
include = ["signoff/snoop_filter_1g.limits.toml", "signoff/power_sources.toml"]
design = "design_1g.json"
patience = 3

# The continuous integration run reads the placed DEF, for the die area that a goal bounds.
[vars]
layout_def = "build/layout/final.def"

[files]
synth = "build/synth/snoop_filter.v"
def = "$layout_def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/snoop_filter.sdc"]
vars = { SPEED_GRADE = "1000" }
[[mode]]
name = "shift"
sdc = ["flow/constraints/snoop_filter.sdc"]
vars = { SPEED_GRADE = "1000" }

# CORNERS
# Run-time copies of the kit with the grade's transition limits; the aging derate is in the SDC.
[[corner]]
name = "SS"
lib = ["build/kit/lib/*_SS_*"]
[[corner]]
name = "TT"
lib = ["build/kit/lib/*_TT_*"]
[[corner]]
name = "FF"
lib = ["build/kit/lib/*_FF_*"]

# MACROS
# The SRAM views lose the kit's placeholder internal power, so each macro counts only its
# specified power; the models write whole words where the kit's model ORs them in.
[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/kit/lib/fakeram7_256x34.lib", slow = "build/kit/lib/fakeram7_256x34.lib", fast = "build/kit/lib/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.sv"]
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/kit/lib/fakeram_256x64.lib", slow = "build/kit/lib/fakeram_256x64.lib", fast = "build/kit/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.cfg_request", "u_csr.cfg_acknowledge", "u_csr.core_ready"]
reason = "the request and acknowledge of the four-phase configuration handshake and the core-ready status, each through a two-flop synchronizer"
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.cfg_write", "u_apb_bridge.cfg_address", "u_apb_bridge.cfg_write_data"]
reason = "the access's direction, address and write data are held from before the request until the acknowledge has come and gone, and the core uses them only behind its synchronized request"
[[crossing]]
scheme = "qualified"
from = ["u_csr.cfg_read_data", "u_csr.cfg_error"]
reason = "the core loads its read data and error before it raises the acknowledge, and the bridge samples them only behind the synchronized acknowledge"
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset input reaches only its two-flop reset synchronizer"

# INPUTS THAT NO REGISTER READS
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset is not decoded"
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the bridge starts an access on PSEL in the setup phase and raises PREADY only in a later cycle, so PENABLE carries nothing that it needs"
[[allow]]
what = "unread_input"
names = [
  "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]",
  "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]",
  "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]",
  "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]",
  "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
  "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"
]
reason = "only CONTROL bits 0 and 1 are writable, so write-data bits 2 to 31 are not stored"

# HAND-OFF VIEWS
# The committed LEF, and this grade's Liberty of each corner and constraints of each mode, must
# equal the ones built from this layout.
[[rebuilt]]
committed = "views/*.lef"
built = "build/layout/views/*.lef"
[[rebuilt]]
committed = "views/snoop_filter_1000_*.lib"
built = "build/layout/views/snoop_filter_1000_*.lib"
[[rebuilt]]
committed = "views/snoop_filter_1000_*.sdc"
built = "build/layout/views/snoop_filter_1000_*.sdc"
