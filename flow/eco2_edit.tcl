# Metal-only ECO 2: spare connections

source flow/settings.tcl
read_db $::env(FLOW_DIR)/11_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_FLOW_DIR)
file mkdir $out

# names without the escapes that the netlist puts before brackets
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
    if {![dict exists $::instances $name]} {
        error "eco2: no instance $name"
    }
    return [dict get $::instances $name]
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: $name/$pin is not connected"
    }
    return $net
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# spare cells by group, in the order that the groups were built
set spares [dict create]
foreach name [lsort [dict keys $instances]] {
    if {[regexp {^(spare_\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
        dict lappend spares $group $kind:$index
    }
}
set taken [dict create]

# Take a free spare of each kind asked for from the group nearest a point, every kind from one group.
proc take_spares {point kinds} {
    lassign $point x y
    set ranked {}
    dict for {group cells} $::spares {
        set distance [expr {abs([lindex [centre [list [find_inst ${group}_conb_0]]] 0] - $x)
            + abs([lindex [centre [list [find_inst ${group}_conb_0]]] 1] - $y)}]
        lappend ranked [list $distance $group]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set group [lindex $entry 1]
        set chosen {}
        set ok 1
        foreach kind $kinds {
            set found ""
            foreach cell [dict get $::spares $group] {
                lassign [split $cell :] cell_kind index
                set name ${group}_${cell_kind}_$index
                if {$cell_kind eq $kind && ![dict exists $::taken $name] && $name ni $chosen} {
                    set found $name
                    break
                }
            }
            if {$found eq ""} {
                set ok 0
                break
            }
            lappend chosen $found
        }
        if {$ok} {
            foreach name $chosen {
                dict set ::taken $name 1
            }
            return $chosen
        }
    }
    error "eco2: no group holds $kinds"
}

# Move a pin to a net, creating the net if needed, and keep the row for the table.
set rows {}
set changed [dict create]
proc wire {name pin net_name function} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]

    # Spare cells and tie nets are held against repair: free them for the edit and hold them again after it.
    set held {}
    foreach object [list [$iterm getInst] $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::changed $old_name 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    dict set ::changed $net_name 1
    if {![regexp {^(spare_\d+)_} $name -> group]} {
        set group -
    }
    lappend ::rows [list $name $group [[[$iterm getInst] getMaster] getName] $pin $old_name $net_name $function]
}

proc tie_low {name pin function} {
    regexp {^(spare_\d+)_} $name -> group
    wire $name $pin ${group}_lo $function
}

proc tie_high {name pin function} {
    regexp {^(spare_\d+)_} $name -> group
    wire $name $pin ${group}_hi $function
}

# The core sees lane FIFO k full when its Gray pointers differ in bits 3 and 2 and agree in bits 1 and 0. Each
# compare reads the pointer registers themselves: the empty flag's own compares are too weak to drive a spare group
# 60 um or more away. Per lane, the group nearest the pointers gives
#   d3 = xor2, e2 = o21ai over a nand2 (xnor), d1 = a21oi over a nor2 (xor),
#   s = nor2(e2, d1), t = nand2(d3, s), not full = mux2(t, 1, d0),
# and a second group gives d0 = a21oi over a nor2 (xor). Each net between groups leaves through the group's buf_4.
proc pointer {lane kind bit} {
    if {$kind eq "read"} {
        return "g_lane\[$lane\].u_fifo.read_gray\[$bit\]\$_DFFE_PP0P_"
    }
    return "g_lane\[$lane\].u_fifo.u_write_gray_sync.data_out\[$bit\]\$_DFF_PP0_"
}
# Choose the four lanes' groups, and then their bit 0 groups, so that the longest wire from a pointer register to its
# group is as short as it can be: a pointer register drives the spare inputs with an X1 output, whose slew limit a wire
# of about 80 um or more breaks at the slow corner.
proc group_point {group} {
    return [centre [list [find_inst ${group}_conb_0]]]
}
proc farthest {insts group} {
    lassign [group_point $group] gx gy
    set worst 0
    foreach inst $insts {
        lassign [centre [list $inst]] x y
        set worst [expr {max($worst, abs($x - $gx) + abs($y - $gy))}]
    }
    return $worst
}
proc best_assignment {sets candidates} {
    set best {}
    set best_cost 1e12
    set count [llength $sets]
    proc try {chosen remaining sets cost} {
        upvar best best best_cost best_cost
        set index [llength $chosen]
        if {$index == [llength $sets]} {
            if {$cost < $best_cost} {
                set best $chosen
                set best_cost $cost
            }
            return
        }
        foreach group $remaining {
            set next [expr {max($cost, [farthest [lindex $sets $index] $group])}]
            if {$next >= $best_cost} continue
            try [concat $chosen [list $group]] [lsearch -all -inline -not -exact $remaining $group] $sets $next
        }
    }
    try {} $candidates $sets 0
    return [list $best $best_cost]
}
set upper_sets {}
set bit0_sets {}
set all_pointers {}
for {set lane 0} {$lane < 4} {incr lane} {
    set upper {}
    for {set bit 1} {$bit < 4} {incr bit} {
        lappend upper [find_inst [pointer $lane read $bit]] [find_inst [pointer $lane write $bit]]
    }
    lappend upper_sets $upper
    lappend bit0_sets [list [find_inst [pointer $lane read 0]] [find_inst [pointer $lane write 0]]]
    lappend all_pointers {*}$upper {*}[lindex $bit0_sets end]
}
lassign [centre $all_pointers] pointers_x pointers_y
set ranked {}
foreach group [dict keys $spares] {
    lassign [group_point $group] gx gy
    lappend ranked [list [expr {abs($gx - $pointers_x) + abs($gy - $pointers_y)}] $group]
}
set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 9] {lindex $entry 1}]
lassign [best_assignment $upper_sets $candidates] upper_groups upper_cost
set rest [lmap group $candidates {expr {$group in $upper_groups ? [continue] : $group}}]
lassign [best_assignment $bit0_sets $rest] bit0_groups bit0_cost
puts "eco2: lane groups $upper_groups (farthest pointer [format %.0f [expr {$upper_cost / $dbu}]] um),\
    bit 0 groups $bit0_groups ([format %.0f [expr {$bit0_cost / $dbu}]] um)"

proc take_from {group kinds} {
    set chosen {}
    foreach kind $kinds {
        set found ""
        foreach cell [dict get $::spares $group] {
            lassign [split $cell :] cell_kind index
            set name ${group}_${cell_kind}_$index
            if {$cell_kind eq $kind && ![dict exists $::taken $name] && $name ni $chosen} {
                set found $name
                break
            }
        }
        if {$found eq ""} {
            error "eco2: $group has no $kind free"
        }
        lappend chosen $found
    }
    foreach name $chosen {
        dict set ::taken $name 1
    }
    return $chosen
}
set lane_groups [lmap group $upper_groups {take_from $group {xor2 o21ai nand2 nand2 a21oi nor2 nor2 mux2 buf}}]
set not_full {}
for {set lane 0} {$lane < 4} {incr lane} {
    set read {}
    set write {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend read [[[find_inst [pointer $lane read $bit]] findITerm Q] getNet]
        lappend write [[[find_inst [pointer $lane write $bit]] findITerm Q] getNet]
    }
    set read [lmap net $read {$net getName}]
    set write [lmap net $write {$net getName}]
    set net eco2_lane$lane
    lassign [lindex $lane_groups $lane] xor o21ai nand_e2 nand_t a21oi nor_d1 nor_s mux buffer
    wire $xor A [lindex $read 3] "lane $lane: bit 3 differs"
    wire $xor B [lindex $write 3] "lane $lane: bit 3 differs"
    wire $xor X ${net}_differ3 "lane $lane: bit 3 differs"
    wire $nand_e2 A [lindex $read 2] "lane $lane: bit 2 both high"
    wire $nand_e2 B [lindex $write 2] "lane $lane: bit 2 both high"
    wire $nand_e2 Y ${net}_high2_n "lane $lane: bit 2 both high, inverted"
    wire $o21ai A1 [lindex $read 2] "lane $lane: bit 2 equal"
    wire $o21ai A2 [lindex $write 2] "lane $lane: bit 2 equal"
    wire $o21ai B1 ${net}_high2_n "lane $lane: bit 2 equal"
    wire $o21ai Y ${net}_equal2 "lane $lane: bit 2 equal"
    wire $nor_d1 A [lindex $read 1] "lane $lane: bit 1 both low"
    wire $nor_d1 B [lindex $write 1] "lane $lane: bit 1 both low"
    wire $nor_d1 Y ${net}_low1 "lane $lane: bit 1 both low"
    wire $a21oi A1 [lindex $read 1] "lane $lane: bit 1 differs"
    wire $a21oi A2 [lindex $write 1] "lane $lane: bit 1 differs"
    wire $a21oi B1 ${net}_low1 "lane $lane: bit 1 differs"
    wire $a21oi Y ${net}_differ1 "lane $lane: bit 1 differs"
    wire $nor_s A ${net}_equal2 "lane $lane: bit 2 differs and bit 1 equal"
    wire $nor_s B ${net}_differ1 "lane $lane: bit 2 differs and bit 1 equal"
    wire $nor_s Y ${net}_middle "lane $lane: bit 2 differs and bit 1 equal"
    wire $nand_t A ${net}_differ3 "lane $lane: bits 3 to 1 as when full"
    wire $nand_t B ${net}_middle "lane $lane: bits 3 to 1 as when full"
    wire $nand_t Y ${net}_upper_n "lane $lane: bits 3 to 1 not as when full"

    # d0 from the lane's bit 0 group
    lassign [take_from [lindex $bit0_groups $lane] {a21oi nor2 buf}] a21oi_d0 nor_d0 buffer_d0
    wire $nor_d0 A [lindex $read 0] "lane $lane: bit 0 both low"
    wire $nor_d0 B [lindex $write 0] "lane $lane: bit 0 both low"
    wire $nor_d0 Y ${net}_low0 "lane $lane: bit 0 both low"
    wire $a21oi_d0 A1 [lindex $read 0] "lane $lane: bit 0 differs"
    wire $a21oi_d0 A2 [lindex $write 0] "lane $lane: bit 0 differs"
    wire $a21oi_d0 B1 ${net}_low0 "lane $lane: bit 0 differs"
    wire $a21oi_d0 Y ${net}_differ0_local "lane $lane: bit 0 differs"
    wire $buffer_d0 A ${net}_differ0_local "lane $lane: bit 0 differs"
    wire $buffer_d0 X ${net}_differ0 "lane $lane: bit 0 differs"

    wire $mux A0 ${net}_upper_n "lane $lane: not full"
    tie_high $mux A1 "lane $lane: not full while bit 0 differs"
    wire $mux S ${net}_differ0 "lane $lane: not full"
    wire $mux X ${net}_not_full_local "lane $lane: FIFO not seen full"
    wire $buffer A ${net}_not_full_local "lane $lane: FIFO not seen full"
    wire $buffer X ${net}_not_full "lane $lane: FIFO not seen full"
    lappend not_full ${net}_not_full
}

# The flag register stands beside the lane reset synchronizer, whose output is STATUS[0] inverted, with the lanes'
# join: flag next = any lane full, or flag and no lane reset. An o21ai with A2 low and an a21oi with B1 low are
# nand gates.
set released_flop [find_inst {u_lane_reset_sync.data_out$_DFF_PP1_}]
set released [[$released_flop findITerm Q] getNet]
lassign [take_spares [centre [list $released_flop]] {nand2 nand2 nor2 o21ai a21oi sdfrtp buf}] \
    nand_01 nand_23 nor o21ai a21oi flag buffer
set flag_q [[[find_inst $flag] findITerm Q] getNet]
wire $nand_01 A [lindex $not_full 0] "lane 0 or lane 1 full"
wire $nand_01 B [lindex $not_full 1] "lane 0 or lane 1 full"
wire $nand_01 Y eco2_lanes_01_full "lane 0 or lane 1 full"
wire $nand_23 A [lindex $not_full 2] "lane 2 or lane 3 full"
wire $nand_23 B [lindex $not_full 3] "lane 2 or lane 3 full"
wire $nand_23 Y eco2_lanes_23_full "lane 2 or lane 3 full"
wire $nor A eco2_lanes_01_full "no lane full"
wire $nor B eco2_lanes_23_full "no lane full"
wire $nor Y eco2_no_lane_full "no lane full"
wire $o21ai A1 [$flag_q getName] "flag held"
tie_low $o21ai A2 "makes the o21ai a nand"
wire $o21ai B1 [$released getName] "held while no lane reset is seen"
wire $o21ai Y eco2_flag_held_n "flag held, inverted"
wire $a21oi A1 eco2_no_lane_full "flag next"
wire $a21oi A2 eco2_flag_held_n "flag next"
tie_low $a21oi B1 "makes the a21oi a nand"
wire $a21oi Y eco2_flag_next "flag next"
wire $flag D eco2_flag_next "STATUS[2] register"

# The register's reset joins the core reset tree at the leaf nearest to it.
lassign [centre [list [find_inst $flag]]] flag_x flag_y
set nearest ""
set nearest_distance 1e12
foreach iterm [$block getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match core_reset_tree_*_net [$net getName]]} continue
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
    lassign [centre [list [$iterm getInst]]] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$distance < $nearest_distance} {
        set nearest [$net getName]
        set nearest_distance $distance
    }
}
wire $flag RESET_B $nearest "cleared by the core reset"
wire $buffer A [$flag_q getName] "flag towards the register port"
wire $buffer X eco2_flag_west "flag towards the register port"

# The read select of STATUS[2]: the register port's local word bit 2 takes the flag where the address is 0x003. The
# o21ai in front of local_word[2] reads the inverted local read on A2 while the port is idle.
set local_word [find_inst {u_register_port.local_word[2]$_DFFE_PP_}]
set select_gate [[[[$local_word findITerm D] getNet] getFirstOutput] getInst]
if {![string match *__o21ai_* [[$select_gate getMaster] getName]]} {
    error "eco2: local_word\[2\] is not driven by an o21ai"
}
set read_old [[$select_gate findITerm A2] getNet]
# net17703 is the decode of address 0x003 that STATUS[0] and STATUS[1] share.
set status_select net17703
lassign [take_spares [centre [list $select_gate]] {inv a21oi}] read_inv read_a21oi
lassign [centre [list [find_inst $buffer]]] west_x west_y
lassign [centre [list [find_inst $read_inv]]] east_x east_y
set repeater [lindex [take_spares [list [expr {($west_x + $east_x) / 2}] [expr {($west_y + $east_y) / 2}]] {buf}] 0]
wire $repeater A eco2_flag_west "flag repeater"
wire $repeater X eco2_flag_east "flag at the register port"
wire $read_inv A [$read_old getName] "local read bit 2 of release 2.2"
wire $read_inv Y eco2_read_bit2_old "local read bit 2 of release 2.2"
wire $read_a21oi A1 $status_select "address 0x003"
wire $read_a21oi A2 eco2_flag_east "STATUS[2]"
wire $read_a21oi B1 eco2_read_bit2_old "other sources of bit 2"
wire $read_a21oi Y eco2_read_bit2_n "local read bit 2, inverted"
wire [string map {\\ {}} [$select_gate getName]] A2 eco2_read_bit2_n "local_word\[2\] while idle"

# Revision 0x02: bit 0 moves from its tie cell's HI pin to LO and bit 1 from LO to HI.
foreach {bit from to} {0 HI LO 1 LO HI} {
    set tie [find_inst "u_register_port.u_revision.g_bit\[$bit\].u_tie"]
    set from_net [[$tie findITerm $from] getNet]
    set to_net [[$tie findITerm $to] getNet]
    if {$to_net eq "NULL"} {
        set to_net [odb::dbNet_create $block eco2_revision_$bit]
        [$tie findITerm $to] connect $to_net
    }
    foreach iterm [$from_net getITerms] {
        if {[$iterm getInst] eq $tie} continue
        wire [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [$to_net getName] "revision bit $bit from $from to $to"
    }
}

# Unroute every net whose pins changed, so that only these are routed again.
set listed [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listed $name
}
close $listed
set table [open $out/spares.tsv w]
puts $table "instance\tgroup\tcell\tpin\told net\tnew net\tfunction"
foreach row $rows {
    puts $table [join $row \t]
}
close $table
set used [dict create]
foreach row $rows {
    dict set used [lindex $row 0] 1
}
puts "eco2: [llength $rows] connections on [dict size $used] cells, [dict size $changed] nets to route"
write_db $out/1_edit.odb
write_def $out/1_edit.def
