# ============================================================================
# scan_swap.tcl               Plain flops replaced by scan flops
# ============================================================================

source flow/load.tcl
load_design 1_floorplan

# ---------------------------------------------------------------- swap
# Each flop becomes sg13g2_sdfrbpq_1 under its own name, with SCE on
# scan_en. Until the chains are stitched by place, SCD reads the flop's own
# Q, which holds the state in shift and leaves no input open.
set block        [ord::get_db_block]
set scan_master  [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable  [$block findNet scan_en]
set plain_flops  {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set swapped 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_flops} continue
  if {[$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
    error "[$inst getName] uses QN, which sg13g2_sdfrbpq_1 lacks"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $plain_flops} {
    incr left
  }
}
puts "scan flops swapped: $swapped, plain flops left: $left"
if {$left > 0} {
  error "$left plain flops were not swapped"
}

save_stage 2_scan
