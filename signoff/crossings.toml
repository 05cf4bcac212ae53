# Clock-domain crossings and inserted test logic

# Power-manager requests and stopped flags
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.stop_req_ref", "u_timebase.soft_rst_ref"]
reason = "The stop request and soft reset are levels held on ref_clk by the time base, and each domain takes them through its own sync_cell on its free-running clock (u_sync_stop_*, u_sync_soft_*)"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_stop.stopped", "u_clock_reset.u_smp_stop.stopped", "u_clock_reset.u_ring_stop.stopped"]
reason = "The stopped flags are levels that change only after the drain, and they return to ref_clk through the three-bit sync_cell u_sync_stopped"

# Core drain handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_stop.confirm_toggle", "u_reg_bridge.core_ready", "u_ring_slice.ring_idle_ack"]
reason = "The core drain toggle and core-ready level go to ring_clk through u_sync_drain_toggle and u_sync_core_ready, and the ring side's echo returns to core_clk through u_sync_drain_echo"

# Domain reset levels seen by another domain
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_rst_west.stage", "u_clock_reset.u_smp_rst_sync.stage2"]
reason = "The ring slice reads the core reset and the scheduler the sample-side reset as levels, through u_sync_core_reset on ring_clk and u_sync_smp_reset on core_clk"

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_capture.wr_gray", "u_gap_fifo.wr_gray", "u_gap_fifo.rd_gray"]
reason = "Gray-coded pointers that move by one step a clock: the 32-bit sample write count into u_wr_count_sync, and the gap FIFO's 3-bit write and read pointers into u_sync_wr_ptr and u_sync_rd_ptr"

# Event toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_capture.epoch_toggle", "u_timebase.epoch_toggle", "u_ring_slice.req_toggle", "u_reg_bridge.served_toggle", "u_reg_bridge.epoch_period_toggle", "u_ring_slice.ring_error_toggle"]
reason = "Each event crosses as one toggle through the sync_cell of its toggle_sync or its own sync_cell: epoch capture, epoch marker, ring request, response served, epoch period written, ring error"

# Held data behind the toggles and the gap FIFO
[[crossing]]
scheme = "qualified"
from = ["u_smp_capture.epoch_index", "u_smp_capture.epoch_seq"]
reason = "The epoch index and sequence are held on smp_clk from the epoch toggle until the next epoch, and u_epoch_sync captures them when its synchronized toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slice.req_write", "u_ring_slice.req_addr", "u_ring_slice.req_wdata"]
reason = "The ring request fields are held on ring_clk from the request toggle until the core's served toggle returns, and u_req_sync captures them when its synchronized toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rsp_rdata", "u_reg_bridge.rsp_status"]
reason = "The response data and status are held on core_clk from the served toggle until the next request, and u_rsp_sync captures them when its synchronized toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.epoch_period"]
reason = "EPOCH_PERIOD is held on core_clk from its write toggle until the next write, and u_period_sync captures it when its synchronized toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_gap_fifo.entries"]
reason = "A gap FIFO entry is written on smp_clk before the write pointer moves past it, and core_clk reads it only while the entry is valid by the pointer from u_sync_wr_ptr"

# Power-on reset
[[crossing]]
scheme = "reset"
from = ["por_n"]
modes = ["func"]
reason = "por_n asserts every domain reset asynchronously and is released through the reset_sync of each domain (power-on and domain resets) and the core reset stages"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL declares the scan ports with scan_out tied low, and the flow replaces every flop by its scan twin after the floorplan and stitches the chains after global placement, so scan_en, scan_in and scan_out are wired by layout"
