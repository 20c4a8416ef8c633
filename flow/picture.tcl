read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins without the supply grid; a routed layout also
# shows its signal and clock wires.
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option [list {Nets/Signal} $wires] -display_option [list {Nets/Clock} $wires] \
  -display_option {{Tracks/Pref} false} -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE)
