# one scan flop's SE moved to a net that nothing drives
read_db $::env(PDV_ANALYSIS_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        break
    }
}
set net [odb::dbNet_create $block scan_enable_cut]
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect $net
puts "scan-enable-cut: [$inst getName]/SE on an undriven net"
write_db $::env(PDV_CUT_DB)
