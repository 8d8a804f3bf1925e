# ------------------------------------------------------------------------------
# correlation_rc.tcl : estimate RC fitted to run 007's extraction
# ------------------------------------------------------------------------------
#
# Trial values for timing_correlation.tcl (RC_FILE), slow corner. Wire
# resistance and capacitance per micron are the least-squares fit of
# scripts/wire_model_fit.py to run 007's final extraction (6_final.spef,
# 95,129 signal and 3,001 clock nets), capacitance times 1.12 as in the slow
# corner SPEF. Vias are the technology LEF's 20 ohm a cut, which the fit
# recovers (20.0 to 20.1 ohm).
#
# RC_PART selects a share of the change for attribution: all (default),
# cap (layer capacitance only, the platform's resistance kept) or via (via
# resistance only).

set part [expr {[info exists ::env(RC_PART)] ? $::env(RC_PART) : "all"}]
if {$part ni {all cap via}} {
  error "RC_PART must be all, cap or via, not '$part'"
}

# Units: kohm/um, pF/um, kohm
if {$part eq "all"} {
  set_layer_rc -layer Metal2 -resistance 4.39E-04 -capacitance 1.511E-04
  set_layer_rc -layer Metal3 -resistance 4.41E-04 -capacitance 1.500E-04
  set_layer_rc -layer Metal4 -resistance 4.36E-04 -capacitance 1.902E-04
  set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.782E-04
} elseif {$part eq "cap"} {
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.511E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.500E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.902E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.782E-04
}

if {$part in {all via}} {
  set_layer_rc -via Via1    -resistance 2.0E-02
  set_layer_rc -via Via2    -resistance 2.0E-02
  set_layer_rc -via Via3    -resistance 2.0E-02
  set_layer_rc -via Via4    -resistance 2.0E-02
  set_layer_rc -via TopVia1 -resistance 4.0E-03
  set_layer_rc -via TopVia2 -resistance 2.2E-03
}

# Placement has no vias: the signal value carries those of nets of 200 um and
# more (35 a millimetre), where wire resistance tells; the clock value those
# of every clock net (107 a millimetre)
if {$part eq "all"} {
  set_wire_rc -signal -resistance 1.15E-03 -capacitance 1.776E-04
  set_wire_rc -clock  -resistance 2.59E-03 -capacitance 1.642E-04
}
