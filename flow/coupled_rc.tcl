# Layer resistance as the platform gives it and capacitance 1.5 times the platform's, which is the
# capacitance of a wire between two neighbours at minimum spacing in the extraction rules (0.267 fF/um
# on M6 against the platform's 0.176). Values per um, in the platform's units (setRC.tcl).
foreach {layer resistance capacitance} {
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.5 * $capacitance}]
}
