# Save the stage as database, DEF and netlist

write_db $::env(BUILD)/$stage.odb
write_def $::env(BUILD)/$stage.def
write_verilog $::env(BUILD)/$stage.v
puts "stage $stage saved"
