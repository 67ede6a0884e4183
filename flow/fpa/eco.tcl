# KIT UPDATE
set eco_dir build/flow/fpa_eco
set frozen_dir build/flow/fpa
set kit_tech_dir build/kit_update/tech

# BANNED CELL REPLACEMENTS
# Each banned gate that synthesis left becomes its AND-OR or OR-AND twin of the same Vt and an
# inverter. The pin names of each pair match, so the inputs move across unchanged.
set banned_replacements {
  AOI211x1 {AO211x2 INVx1}
  AOI221x1 {AO221x1 INVx1}
  AOI22x1  {AO22x1 INVx1}
  OAI22x1  {OA22x2 INVx1}
}

# REPAIR
# The ECO may change 3% of the instances beyond the replacements. Repair is held to about a
# third of that, so that hold buffers and legalisation fit in the rest.
set eco_change_limit 0.03
set eco_setup_margin 15                   ;# ps, for the estimate of the changed nets
set eco_setup_repairs 200                 ;# cells resized per pass
set eco_setup_passes 5
set eco_hold_buffer_limit 1               ;# percent of the instances
