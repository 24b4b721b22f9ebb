# ============================================================================
# grid_common.tcl             Supply connections and macro straps
# ============================================================================

# ---------------------------------------------------------------- supplies
# The SRAMs' array supply joins the core supply.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# ---------------------------------------------------------------- macros
# The level's Metal5 straps run on over each macro and take its Metal4
# supply pins where they cross them.
proc macro_grid {name instances} {
  set names [lmap inst $instances {$inst getName}]
  define_pdn_grid -macro -name $name -instances $names -halo {0 0 0 0}
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
}
