# -----------------------------------------------------------------------------
# sdm_top_sg12.common.toml : top sign-off settings of the 1.2 GHz grade
# -----------------------------------------------------------------------------
# Included by sdm_top_sg12.toml. Release 1.1's settings with the speed
# grade's constraints and scan budget; the crossings and the register
# interface are release 1.1's RTL, so their entries are unchanged. The
# tile's views stand in sdm_top_sg12.toml.

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sdm_top_sg12.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdm_top_sg12.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Scan ports in the functional mode, where the specification sets no budget.
# Bits 0 to 38 count on clk_core and bit 39 on clk_fab, at a fifth of
# their clock period; the limit is the clk_core figure, a fifth of
# 833.333 ps (166.667 ps) cut to the picosecond below.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.166]
output_ns = [0.0, 0.166]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Reset: rst_n asserts both domains at once and each sdm_reset_sync releases
# its own domain on its second edge.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through one sdm_reset_sync in each domain"

# In test mode the synchronisers are bypassed, so the pin drives the reset
# nets of both domains directly; the tester holds it still while clocks run.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers; rst_n is held static by the tester during shift"

# Format request toggles, clk_fab to clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_format.u_ahb_regs.apply_request_toggle*"]
to     = ["u_format.u_format_sync.u_sync_apply_request.sync_stage1*"]
reason = "APPLY request toggle, one level change per write to APPLY"

[[crossing]]
scheme = "synchroniser"
from   = ["u_format.u_ahb_regs.frame_error_clear_toggle*"]
to     = ["u_format.u_format_sync.u_sync_frame_error_clear.sync_stage1*"]
reason = "FRAME_ERR clear toggle, one level change per clearing write to STATUS"

# Returns, clk_core to clk_fab
[[crossing]]
scheme = "synchroniser"
from   = ["u_format.u_format_sync.snapshot_ack_toggle*"]
to     = ["u_format.u_format_sync.u_sync_snapshot_ack.sync_stage1*"]
reason = "snapshot toggle, one level change per snapshot load"

[[crossing]]
scheme = "synchroniser"
from   = ["u_format.u_format_sync.apply_done_toggle*"]
to     = ["u_format.u_format_sync.u_sync_apply_done.sync_stage1*"]
reason = "done toggle, one level change once the apply token has left every tile"

[[crossing]]
scheme = "synchroniser"
from   = ["u_format.u_format_sync.frame_error*"]
to     = ["u_format.u_format_sync.u_sync_frame_error.sync_stage1*"]
reason = "sticky FRAME_ERR level, set by a misplaced sym_sof and cleared by the clear toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_format.u_format_sync.core_ready*"]
to     = ["u_format.u_format_sync.u_sync_core_ready.sync_stage1*"]
reason = "core-reset status level, high once the core domain has left reset"

# Format snapshot: 363 clk_fab bits sampled in one clk_core cycle
[[crossing]]
scheme   = "qualified"
from     = ["u_format.u_ahb_regs.g_alpha*", "u_format.u_ahb_regs.g_pair*", "u_format.u_ahb_regs.llr_shift*"]
to       = ["u_format.u_format_sync.snapshot_*"]
gated_by = ["u_format.u_format_sync.u_sync_apply_request.sync_stage2*"]
reason   = "format registers held from the APPLY write until the snapshot toggle returns; the snapshot's clock gate opens on the synchronised request"

# -----------------------------------------------------------------------------
# Constant outputs and unread inputs of the register interface
# -----------------------------------------------------------------------------
# Every register's unused bits read 0 (Rigaudon-SDM interface, section 4.1),
# and of bits 31 to 10 only the ID register has ones. These hrdata bits are
# 0 in every register, so synthesis ties them.
[[allow]]
what   = "constant_output"
names  = ["hrdata[12]", "hrdata[13]", "hrdata[15]", "hrdata[16]", "hrdata[17]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "bits that read 0 in every register of the map; only ID has ones above bit 9"

# No writable field is wider than 10 bits, and NONSEQ and SEQ transfers are
# treated alike, so htrans[0] and hwdata[31:10] are not read.
[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "writable fields end at bit 9, and the slave treats NONSEQ and SEQ alike"
