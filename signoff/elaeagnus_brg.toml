include = "signoff/elaeagnus_brg.limits.toml"
design = "design.json"

# about 90,000 cells and nine macros, flat
patience = 4

# the database that a partial run reads while the layout is built
# (-D checkpoint=detail_route); sign-off reads the final one
[vars]
checkpoint = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$checkpoint.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's SRAMs, with a run-time LEF copy that gives each input pin a gate
# area, so that antenna repair protects the nets into them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = [
  "u_buffer.u_b*.u_macro/addr0*",
  "u_buffer.u_b*.u_macro/addr1*",
  "u_buffer.u_b*.u_macro/wmask0*",
  "u_buffer.u_tag.u_macro/addr0*",
  "u_buffer.u_tag.u_macro/addr1*",
  "u_buffer.u_tag.u_macro/wmask0*",
]
reason = "the SRAM views limit address and mask slew to 0.04 ns, the end of their own tables, which no driver meets at ss; the flow repairs these pins to the views' default limit of 0.5 ns, and the constraints hold them to the library limit of 1.5 ns"

# the forwarded status clock, launched by core_clk through the divider
[[timing.port]]
name = ["spi_tsclk"]
modes = ["func"]
output_ns = [0.0, 6.667]

# scan outputs in func, unused there, with the core_clk budget that the
# constraints give them like the other north-edge ports
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# scan shift outputs
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# functional ports during shift, held or ignored by the tester, with the
# same budget so that the capture paths through them are timed
[[timing.port]]
name = ["spi_rdat*", "spi_rctl*", "ilk_tx_ready", "fc_data", "fc_sync", "paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_tsclk", "spi_tstat*", "ilk_tx_data*", "ilk_tx_ctrl*", "ilk_tx_valid", "prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# clock domain crossings, as the specification's crossing table gives them
#
# Synthesis names a flop after one of the wires that it drives, often a
# top-level wire or a simulation check's copy of the register, and the
# entries use those names. The Gray counts are crossing_gray, the FIFO
# pointers ptr_before, and the write pointer's top bit, which equals its
# wrap bit, unused_wr_wrap.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.g_ptr_check[*].ptr_before", "u_cdc_fifo.unused_wr_wrap"]
reason = "the crossing FIFO's Gray pointers (check entry 0 with unused_wr_wrap is the write pointer, entry 1 the read pointer), each bit through a two-flop synchronizer; each steps one bit at a time and has no reset, and only the core reset clears it, the write pointer while spi_rclk sees that reset and the read pointer while core_clk sees the echo of that view, and the core side reads nothing until the echo ends"

[[crossing]]
scheme = "synchroniser"
from = ["crossing_gray"]
reason = "the event counts kept in Gray code in their own domain (bits 15:0 DIP-4 errors, 31:16 sync losses, 47:32 protocol errors and 63:48 overflows of the sink, 79:64 CRC-4 errors of the receiver), each bit through a two-flop synchronizer into core_clk; their own domain's reset leaves them alone, and they are cleared only while that domain sees the core reset and are zero before the reading synchronizers leave the core reset, so each moves by one bit at a time while it is read"

[[crossing]]
scheme = "synchroniser"
from = ["rx_in_sync", "u_fc_rx.xon"]
reason = "levels: the SPI-4.2 sync state, which the register file and the status generator read after two flops, and one XON bit per channel, which passes two flops and the masking register before the scheduler and the builder read it"

[[crossing]]
scheme = "synchroniser"
from = ["map_toggle", "map_seen_fc"]
reason = "one toggle per port for each change of its map, into fc_clk, and the receiver's copy of it back into core_clk, each bit through a two-flop synchronizer that no reset of the receiver clears, the copy with one stage more so that the XON that it drops is seen first; the core masks the port's XON while the two differ"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req_toggle", "u_apb_if.ack_toggle"]
reason = "the APB request and acknowledge toggles, each through a two-flop synchronizer and one stage more; neither side's own reset changes them, and the core reset clears the request while pclk sees it and the acknowledge once core_clk has seen that"

[[crossing]]
scheme = "reset"
from = ["spi_rst_n", "fc_rst_n", "core_rst_n", "presetn"]
reason = "asynchronous reset ports, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_apb_if.apb_seen", "u_apb_if.core_down", "u_apb_rst_sync.stage2", "u_core_rst_sync.stage2", "core_rst_seen_spi", "u_spi_rst_sync.stage2"]
reason = "crossing resets: each side of the FIFO and of the APB handshake, the sink and the event counts learn of the other side's reset through a two-flop synchronizer, and the core side learns the same way that the write side of the FIFO and the APB side have seen the core reset"

[[crossing]]
scheme = "reset"
from = ["u_fc_rst_sync.stage2"]
reason = "the flow-control receiver's synchronized reset, seen in core_clk through a two-flop synchronizer that the core reset clears; while it is seen, the registers take a map change of a disabled, empty port without waiting for the receiver's answer to the change before, because the receiver then holds no XON and no block under way, and its map synchronizer, which runs through that reset, has taken the earlier change by the fc_clk edge before the release"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.g_entry[*].held"]
to = ["fifo_entry"]
reason = "FIFO words, written on the spi_rclk edge on which the write pointer that qualifies them moves, and read at least three core_clk edges later"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.req_write", "u_apb_if.req_wdata", "u_apb_if.req_addr"]
reason = "the APB request fields, held stable from before the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.ack_rdata", "u_apb_if.ack_err"]
reason = "read data and error, held stable from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "static"
from = ["cfg_map", "cfg_fc_blocks"]
reason = "the channel map and the calendar length, read by the flow-control receiver without synchronization, change only while the receiver is held in reset or, for one port's map, while that port is disabled and empty: core_rst_n clears both and resets the receiver with them, the registers refuse any other map change, and the calendar length is written only while fc_rst_n is asserted (Interface of elaeagnus_brg, section Registers)"

# scan outputs in func, on whichever flop ends each chain
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the scan outputs carry the last flop of each chain in func too, where nothing reads them; the constraints give them a core_clk budget like the other north-edge ports, so a chain that ends in another domain shows as a crossing, and the stitch stage keeps every synchronizer first stage off the chain ends"

# scan, stitched after global placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, clocked by the launching flop's clock and read only through SCD while scan_en is high"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]"]
reason = "registers are word-aligned, so the byte offset is not decoded, and no register has a field in write-data bits 15:12 or 30:27 (interface document, Registers)"

[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the scan outputs are tied low in the RTL"
