read_db $::env(DFT_DB)

# a bad case edits the database before the netlist is written
if {[info exists ::env(DFT_CASE)] && $::env(DFT_CASE) ne ""} {
  source $::env(DFT_CASE)
}

# a dangling net that keeps a port's name is written as that port, so it would add a driver to the port
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "shadowed port [$net getName]: a net of that name is not the port's net [[$port getNet] getName]"
  }
}

write_verilog $::env(DFT_NETLIST)
