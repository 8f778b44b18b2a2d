# sourced after the LEFs are read: each layer's resistance as the technology LEF gives it (Via1 to Via4
# 20 ohm); the platform's RC settings, which the estimates before routing use, overwrite these in the
# database (Via1 0.002), and the extraction takes its via resistance from the database, so it gets the
# LEF's values back first and the platform's settings again after it
set lef_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set lef_resistance [$layer getName] [$layer getResistance]
}

proc extract_on_lef_resistance {rules} {
  global lef_resistance rc_file
  set tech [ord::get_db_tech]
  dict for {name ohms} $lef_resistance {
    [$tech findLayer $name] setResistance $ohms
  }
  extract_for_timing $rules
  source $rc_file
}
