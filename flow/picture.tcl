read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins, without the supply grid and signal wires.
save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  -display_option {{Tracks/Pref} false} -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE)
