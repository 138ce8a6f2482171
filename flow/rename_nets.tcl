set out build/flow
read_db $out/final.odb
set block [ord::get_db_block]

# clock nets named as their driver
# The clock tree script of the second pass gave each buffer it placed and the
# buffer's output net one name, and Yosys cannot read a netlist in which a cell
# and a wire share a name. The net takes the name that the script now gives.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_out
    puts "net $name renamed ${name}_out"
    incr renamed
}
puts "renamed nets: $renamed"

write_db $out/final_named.odb
write_verilog $out/final_named.v
