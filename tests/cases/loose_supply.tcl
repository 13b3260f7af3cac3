# Take one cell's VPWR pin off its net

foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm VPWR]
    if {$pin ne "NULL"} {
        $pin disconnect
        puts "took [$inst getName]/VPWR off its net"
        break
    }
}
