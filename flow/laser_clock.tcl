# The las_clk toggle flop beside its pad, on a net of its own

# The data flops each drive their pad alone and sit at the east edge, while
# the toggle flop also feeds the load enables and its scan neighbour, which
# pulled it 300 um inwards and let repair put two small buffers in front of
# the las_clk pad. We give those loads a buffer of their own, place the flop
# beside the pad as the data flops are, and keep the flop-to-pad net out of
# every later repair, so that las_clk and the data leave alike.
set block [ord::get_db_block]
set pad [$block findInst u_pad_las_clk]
if {$pad eq "NULL"} {
  utl::error FLW 1 "laser clock: no instance u_pad_las_clk"
}
set pad_input [$pad findITerm c2p]

# Output pin driving a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Synthesis may leave buffers between the flop and the pad, and the placer's
# timing repair buffers with inverter pairs too
proc driver_behind {iterm} {
  return [net_driver [[[$iterm getInst] findITerm A] getNet]]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

set toggle_output [net_driver [$pad_input getNet]]
while {$toggle_output ne "NULL"} {
  if {[string match sg13g2_buf_* [master_of $toggle_output]]} {
    set toggle_output [driver_behind $toggle_output]
  } elseif {[string match sg13g2_inv_* [master_of $toggle_output]]
            && [driver_behind $toggle_output] ne "NULL"
            && [string match sg13g2_inv_* [master_of [driver_behind $toggle_output]]]} {
    set toggle_output [driver_behind [driver_behind $toggle_output]]
  } else {
    break
  }
}
if {$toggle_output eq "NULL" || ![string match *u_laser_out.las_clk_q* [[$toggle_output getInst] getName]]} {
  set found [expr {$toggle_output eq "NULL" ? "no driver" : "[[$toggle_output getInst] getName] ([[[$toggle_output getInst] getMaster] getName])"}]
  utl::error FLW 2 "laser clock: the las_clk pad is not driven by the toggle flop but by $found"
}
set toggle_flop [$toggle_output getInst]
set pad_net [$toggle_output getNet]
set old_net [$pad_input getNet]
$pad_input disconnect

# Buffers that drove only the pad go
while {$old_net ne $pad_net && [llength [$old_net getITerms]] == 1} {
  set buffer [[net_driver $old_net] getInst]
  set old_net [[$buffer findITerm A] getNet]
  puts "Laser clock: [$buffer getName] removed"
  odb::dbInst_destroy $buffer
}

# Every load but the pad moves behind the fan-out buffer
set fanout_master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout_buffer [odb::dbInst_create $block $fanout_master las_clk_fanout]
set fanout_net [odb::dbNet_create $block las_clk_fanout_net]
set moved 0
foreach iterm [$pad_net getITerms] {
  if {$iterm eq $toggle_output} continue
  $iterm disconnect
  $iterm connect $fanout_net
  incr moved
}
[$fanout_buffer findITerm A] connect $pad_net
[$fanout_buffer findITerm X] connect $fanout_net

# One delay cell on purpose before the pad. Without it las_clk leaves about
# 0.3 ns ahead of the data at the slow corner, since the data cross the test
# mux on their way, and the laser outputs keep only 0.04 ns of their setup
# budget. The skew against the 1.0 ns limit is measured late against early
# by make check-laser-skew.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
set delay_cell [odb::dbInst_create $block $delay_master las_clk_delay]
set delay_net [odb::dbNet_create $block las_clk_pad]
$pad_input connect $delay_net
[$delay_cell findITerm A] connect $pad_net
[$delay_cell findITerm X] connect $delay_net
global_connect

# Flop at the core's east edge, level with the pad; the legalizer takes it to
# the nearest free site
set core [$block getCoreArea]
set pad_box [$pad getBBox]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set pad_centre [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set flop_y [expr {[$core yMin] + (($pad_centre - [$core yMin]) / $row_height) * $row_height}]
set flop_width [[$toggle_flop getMaster] getWidth]
set flop_x [expr {[$core xMax] - $flop_width - 20 * $site_width}]
set flop_x [expr {[$core xMin] + (($flop_x - [$core xMin]) / $site_width) * $site_width}]
$toggle_flop setLocation $flop_x $flop_y
$toggle_flop setPlacementStatus PLACED
$fanout_buffer setLocation [expr {$flop_x - 10 * $site_width}] $flop_y
$fanout_buffer setPlacementStatus PLACED
$delay_cell setLocation [expr {$flop_x + $flop_width}] $flop_y
$delay_cell setPlacementStatus PLACED

set_dont_touch [get_nets [list [$pad_net getName] [$delay_net getName]]]
puts "Laser clock: [$toggle_flop getName] at ([expr {$flop_x / 1000.0}], [expr {$flop_y / 1000.0}]) um,\
  $moved loads behind las_clk_fanout, nets [$pad_net getName] and [$delay_net getName] kept from repair"
