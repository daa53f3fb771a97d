read_db $::env(PDV_CHECK_DB)
set block [ord::get_db_block]
set stages 16

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# the first flop behind shot_data[0], through the input and hold buffers
set flop ""
set nets [list [[$block findBTerm {shot_data[0]}] getNet]]
for {set level 0} {$level < 32 && $flop eq ""} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set flop $inst
                    break
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        if {$flop ne ""} break
    }
    set nets $next
}
if {$flop eq ""} {
    error "no flop found behind shot_data\[0\]"
}

# The flop's clock pin is moved to the end of a chain of buffers placed on the flop, which delays
# its clock by far more than the port flop limit.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set location [$flop getLocation]
$clock_pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master delayed_clock_$stage]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block delayed_clock_net_$stage]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

set name [string map {\\ {}} [$flop getName]]
puts "clock-delay: $name clocked through $stages buffers"
set file [open $::env(PDV_BAD_FLOP) w]
puts $file $name
close $file
write_db $::env(PDV_BAD_DB)
