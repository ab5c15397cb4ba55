# -----------------------------------------------------------------------------
# classify_case.tcl : a final database with one foreign cell added
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with CASE_FROM
# (a final database), CASE_TO (the copy to write), CASE_CELL (the new
# cell's name) and CASE_JOIN (1 to put it on a register's data net, 0 to
# leave it unconnected) in the environment. The cell is a BUFx2 in the
# die's south-west corner; only the database changes, no wire is drawn.

read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set name $::env(CASE_CELL)
if {[$block findInst $name] ne "NULL"} {
  error "classify_case: $name is already in $::env(CASE_FROM)"
}

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set cell [odb::dbInst_create $block $master $name]
$cell setLocation 0 0
$cell setPlacementStatus PLACED

# Its input on the data net of the first register that has one, its
# output on a net of its own with no load
if {$::env(CASE_JOIN)} {
  foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {[[$inst getMaster] isSequential] && $data ne "NULL" && [$data getNet] ne "NULL"} {
      [$cell findITerm A] connect [$data getNet]
      set output [odb::dbNet_create $block ${name}_net]
      [$cell findITerm Y] connect $output
      puts "classify_case: $name reads [[$data getNet] getName], the data net of [$inst getName]"
      break
    }
  }
}
write_db $::env(CASE_TO)
puts "classify_case: wrote $::env(CASE_TO) with $name"
