# Kernel write bit against the input cone of the partition's outputs
read_slang --top plane_part --blackboxed-module fakeram_256x64 rtl/scv_pkg.sv rtl/azimuth_filter.sv rtl/clock_gate.sv rtl/plane_part.sv rtl/range_filter.sv rtl/sram_128x64.sv rtl/sram_256x64.sv rtl/window_select.sv macros/fakeram7_128x64.v macros/fakeram_256x64.v tests/mutants/formal_cells.sv
hierarchy -top plane_part
proc
flatten

# Kernel tables as flops, and registers and multiplexers one bit a net
# Arithmetic stays word-level and the sample banks stay black boxes, so the
# cone can only grow: every input bit of such a cell counts as read.
memory -nomap
memory_map
simplemap
splitnets

select -assert-any w:range_data_bit
select -assert-none o:* %ci* w:range_data_bit %i
