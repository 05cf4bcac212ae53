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

# Event handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.u_epoch_source.toggle", "u_smp_capture.epoch_ack_ref", "u_smp_capture.u_epoch_source.toggle", "u_epoch_sync.toggle", "u_ring_slice.u_error_source.toggle", "u_ring_error_sync.toggle", "u_ring_slice.req_toggle", "u_reg_bridge.served_toggle"]
reason = "Each event stream is a two-phase handshake through a sync_cell each way: a source moves its toggle only once the receiver's toggle has come back, and events that come meanwhile wait in the source's count or latest word, so a receiving clock that stops or is held delays events and loses none. The streams are the epoch count (u_sync_epoch, returned through u_epoch_source.u_sync_ack), the epoch capture (u_epoch_sync), the ring error count (u_ring_error_sync), and the ring request and its served response (u_req_sync, u_rsp_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.epoch_period_toggle"]
reason = "An EPOCH_PERIOD write crosses as one toggle into ref_clk, which never stops, and two writes are at least one 14-byte ring packet (560 ns, over 14 ref_clk cycles) apart, so the sync_cell of u_period_sync sees every write"

# Held data behind the toggles and the gap FIFO
[[crossing]]
scheme = "qualified"
from = ["u_timebase.u_epoch_source.data", "u_smp_capture.u_epoch_source.data", "u_ring_slice.u_error_source.data"]
reason = "The epoch count, the epoch index with its sequence count and the ring error count are loaded with their source's toggle and held until the receiver's toggle returns, and u_sync_epoch, u_epoch_sync and u_ring_error_sync capture them when their synchronized toggle moves"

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
