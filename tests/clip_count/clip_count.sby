# ==================================================================
# clip_count.sby   Saturation proof of the clip counter
# ==================================================================

[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 8

[engines]
prove: smtbmc z3
cover: smtbmc z3

[script]
# Prefix SRAM read data become free inputs
read_slang --top cyclic_prefix --blackboxed-module fakeregfile_64x64 \
    cyclic_prefix.sv prefix_buffer.sv clock_gate.sv fakeregfile_64x64.sv clip_count_props.sv
cutpoint -blackbox
prep -top cyclic_prefix

[files]
rtl/cyclic_prefix.sv
rtl/prefix_buffer.sv
rtl/lib/clock_gate.sv
rtl/macros/fakeregfile_64x64.sv
tests/clip_count/clip_count_props.sv
