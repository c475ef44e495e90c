proc connect_supplies {} {
  foreach pattern $::power_pin_patterns {
    add_global_connection -net $::power_net -pin_pattern "^$pattern\$" -power
  }
  foreach pattern $::ground_pin_patterns {
    add_global_connection -net $::ground_net -pin_pattern "^$pattern\$" -ground
  }
  global_connect
}

proc define_core_grid {name pin_layers} {
  set_voltage_domain -name CORE -power $::power_net -ground $::ground_net
  define_pdn_grid -name $name -voltage_domains CORE -pins $pin_layers
  add_pdn_stripe -grid $name -layer met1 -width $::rail_width -followpins
}

proc add_straps {grid layer width pitch} {
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
