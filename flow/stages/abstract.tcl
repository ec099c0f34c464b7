source flow/stages/load.tcl

# Every layer in use is blocked over the whole block, but for the pins, so the top routes over it on
# M6 and M7 alone.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
puts "abstract: $design from $stage"
