# Lane power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Follow-pin rails, M5 and M6 straps, supply pins on M6 across the lane
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Extra straps over the MAC units, between the bank columns in the north two thirds, halve the pitch there.
# The crossbars sit beside the banks and keep the sparser grid, because they are the congested part.
set mac_west [expr {$core_margin + $bank_width + 6.0}]
set mac_east [expr {$die_width - $core_margin - $bank_width - 6.0}]
set mac_south [expr {$die_height / 3.0}]
set mac_north [expr {$die_height - $core_margin - 2.0}]
set extra_m5 [expr {int(($mac_east - $mac_west) / 5.4) + 1}]
set extra_m6 [expr {int(($mac_north - $mac_south) / 5.4)}]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps $extra_m5 \
  -offset [expr {[snap $mac_west 5.4 $core_margin] + 2.7 + 0.3 - $core_margin}]
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -number_of_straps $extra_m6 \
  -offset [expr {[snap $mac_south 5.4 $core_margin] + 2.7 + 0.513 - $core_margin}]

# Row ends beside a bank column: the rows stop at the column's halo, and the core straps are cut over the
# banks. Where the last whole core strap pair stands more than half a pitch from the halo, the cells at the row
# ends hang on the follow-pin rails alone; the fifth full pass's lane read 0.58% of drop there at the east
# column's clock buffer against the lane's 0.4% (run record 'Fifth full pass'). Each column whose gap is too
# wide gets one more pair of core straps, its ground strap 0.4 um clear of the halo.
set strap_pair_width [expr {0.12 + 0.072 + 0.12}]
set first_strap [expr {$core_margin + 0.3}]
foreach bank [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
}]] {
  set box [$bank getBBox]
  set bank_west [ord::dbu_to_microns [$box xMin]]
  set bank_east [ord::dbu_to_microns [$box xMax]]
  if {$bank_west > $die_width / 2.0} {
    # east column: rows end at the halo's west edge; the last whole strap pair stands west of it
    set row_end [expr {$bank_west - $macro_halo}]
    set last [expr {[snap [expr {$row_end - $strap_pair_width}] 5.4 $first_strap]}]
    set gap [expr {$row_end - ($last + $strap_pair_width)}]
    set extra [expr {$row_end - 0.4 - $strap_pair_width}]
  } else {
    # west column: rows start at the halo's east edge; the first whole strap pair stands east of it
    set row_end [expr {$bank_east + $macro_halo}]
    set first [expr {[snap $row_end 5.4 $first_strap] + 5.4}]
    set gap [expr {$first - $row_end}]
    set extra [expr {$row_end + 0.4}]
  }
  set key [format %.3f $extra]
  if {$gap > 2.7 && ![info exists row_end_straps($key)]} {
    set row_end_straps($key) 1
    puts [format "grid: row-end straps at x = %.3f um, %.2f um from the last core strap pair to the halo of %s" \
      $extra $gap [$bank getName]]
    add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
      -offset [expr {$extra - $core_margin}]
  }
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Banks: their M4 rails run east to west, so M5 straps cross them. The lane's 5.4 um pitch left one or two
# straps over each 8.36 um bank, and sign-off's static drop under the virus was then 0.80% on VDD and 0.82% on
# VSS at the banks' corners, against the lane's 0.4% (run record 'Second full pass'). Each bank draws about
# 8 mW through the vias onto its rails. With straps of its own at 1.08 um, a scratch analysis of the same
# routed lane (8 mW a bank, the cells at an activity of 0.3) put the worst drop at 0.31% in the cells'
# rows instead of 1.36% at a bank, and 0.52% with straps at 2.16 um. An offset of 0.6 um clipped a strap at the
# lane's east edge to 0.078 um, a width that M5's width table does not allow; 0.3 um keeps every strap whole.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
