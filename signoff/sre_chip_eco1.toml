# ------------------------------------------------------------------
# sre_chip_eco1.toml   sign-off of revision 2 (functional ECO 1)
# ------------------------------------------------------------------

include = ["signoff/sre_chip.limits.toml", "eco/sre_chip_eco1_except.toml"]
name    = "sre_chip_eco1"
design  = "eco/sre_chip_eco1.json"

# Every tool's time-out is tripled for the 3 mm die.
patience = 3

[files]
synth = "build/eco1/synth/sre_chip.v"
odb   = "build/eco1/final/sre_chip.odb"
gds   = "build/eco1/final/sre_chip.gds"

# ------------------------------------------------------------------
# Frozen release database
# ------------------------------------------------------------------

# The exception list, in eco/sre_chip_eco1_except.toml, is written by the
# ECO's edit step and compared with the build by make eco1-except.
[frozen]
start  = "build/final/sre_chip.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The flops that revision 2 adds are new sinks of the clock tree, placed in free sites beside their logic. The other cells listed are the flops that it removes and the gates and buffers that the patch leaves without loads, swept from the layout."

# ------------------------------------------------------------------
# Corners, with the pad library of each
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sre_chip_capture.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_mod_*/pad", "u_pad_scan_out_*/pad", "u_pad_ring_data_out/pad", "u_pad_ring_frame_out/pad"]
reason = "Every output pad drives 10 pF of board load. That is above the pad's Liberty limit (2.1 pF at the slow corner) but inside its delay tables, which reach 15 pF."

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Reset

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_rst_*"]
modes  = ["func"]
reason = "Chip reset into the two-stage reset synchronizer of each domain."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_occ_*"]
modes  = ["func"]
reason = "The OCC flops clear on the raw rst_n. In functional mode test_mode is low, which holds every one of them clear and the scan_en synchronizer input low, so the release of rst_n changes no state."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "In test mode each domain reset follows rst_n directly, and the tester moves rst_n only while every clock is stopped."

# Capture start

[[crossing]]
scheme = "synchroniser"
from   = ["scan_en"]
to     = ["u_core.u_occ_*.u_sync_scan_en.stage1*"]
modes  = ["shift"]
reason = "The fall of scan_en reaches each OCC through a two-stage synchronizer on its pad clock."

# Scan lockup latches

[[crossing]]
scheme = "other"
from   = ["u_core.*"]
to     = ["scan_lockup_*"]
reason = "A lockup latch passes the last flop of one chain segment to the scan-data input of the next segment's first flop. Its output feeds nothing but that scan-data input, which scan_en = 0 ignores in func and capture, and in shift every domain runs on clk_scan."

# FIFO pointers

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_host_fifo_ctrl.*"]
to     = ["u_core.u_host_fifo_ctrl.u_sync_wr_pointer.stage1*", "u_core.u_host_fifo_ctrl.u_sync_rd_pointer.stage1*"]
reason = "Gray-coded pointers of the host FIFO between clk_in and clk_core."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_out_fifo_ctrl.*"]
to     = ["u_core.u_out_fifo_ctrl.u_sync_wr_pointer.stage1*", "u_core.u_out_fifo_ctrl.u_sync_rd_pointer.stage1*"]
reason = "Gray-coded pointers of the output FIFO between clk_core and clk_mod."

# Ring handshakes

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_core.u_port_*.u_sync_request.stage1*"]
reason = "Request toggle of each ring port, synchronized on the free-running clock of its domain."

[[crossing]]
scheme = "qualified"
from   = ["u_core.reg_write*", "u_core.reg_addr*", "u_core.reg_wdata*"]
reason = "Ring address, data and write flag, held from the request toggle until the acknowledge and used only while the synchronized request is pending."

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_core.u_ring.u_sync_port_ack.stage1*"]
reason = "Acknowledge toggles of the three ring ports into clk_ring."

[[crossing]]
scheme = "qualified"
from   = ["u_core.core_response*", "u_core.in_response*", "u_core.mod_response*", "u_core.u_port_*.response_unknown*"]
reason = "Response data of each ring port, held from its acknowledge toggle until the next request."

# Soft-reset sequence

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_core.u_*_fifo_ctrl.u_sync_wr_control.stage1*", "u_core.u_*_fifo_ctrl.u_sync_rd_control.stage1*", "u_core.u_idle_*.u_sync_control.stage1*", "u_core.u_sync_*_reset.stage1*"]
reason = "Stop, clear, reset, wake and idle-enable levels from the ring into each FIFO side and domain."

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_core.u_ring.u_sync_reset_ack.stage1*"]
reason = "Stop, clear, reset and wake acknowledges back into clk_ring."

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops, chains and lockup latches are inserted during layout, and the RTL ties scan_out low."

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "Lockup latches (sg13g2_dllrq_1) join chain segments of different clock domains."

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra rules take over an hour on the 3 mm die. They are left
# out as at a release run of a design over 10,000 cells.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------

# Derived from the synthesized difference of revision 2 (run record
# 'Functional ECO 1: revision 2 on the released database', section 3):
# 1,371 gates copied, 85 flops added, 763 released nets that the patch
# reads (one tap buffer each), 996 gates left dead, 11 flops removed and
# 318 endpoints rewired.

# copied gates, flops, taps and two split buffers a flop, and 15% of
# them for the buffering of the patch's nets and the closing cells
[[goal]]
figure = "cells_added"
max    = 2747

# dead gates and removed flops times 1.359 placed cells per synthesized
# cell in the release
[[goal]]
figure = "cells_removed"
max    = 1369

[[goal]]
figure = "cells_moved"
max    = 0

# a new net for each added cell, and the released nets that gain or lose
# a pin: rewired endpoints, tapped nets and the scan and split nets
[[goal]]
figure = "nets_rerouted"
max    = 3998
