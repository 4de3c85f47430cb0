# Cut resistances of the technology LEF for extraction. rc.tcl gives the
# placement estimates a tenth of them and the database keeps those values, so
# extraction would read nets with many vias faster than sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
