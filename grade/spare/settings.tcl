# ------------------------------------------------------------------
# settings.tcl   125 MHz grade: spare stage start and folder
# ------------------------------------------------------------------

set spare_dir    build/grade/spare
set start_db     build/grade/flow/6_final.odb
set start_chains build/grade/flow/scan_chains.txt

# Two named places move on the grade's placement. At section 11's places
# the channel 0 history registers at the foot of the core and channel 1's
# delay-line addresses lay 465 um from their nearest group, above the
# 450 um of section 11.2.
set moved_groups {
    channel01_gap   1008  380
    channel1_stack  1250  660
}
set places {}
foreach {name x y} $spare_groups {
    foreach {moved moved_x moved_y} $moved_groups {
        if {$moved eq $name} {
            set x $moved_x
            set y $moved_y
        }
    }
    lappend places $name $x $y
}
set spare_groups $places
