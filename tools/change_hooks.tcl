# Checks of the layout tool's own, for the metal-only change stage

# Opens, dead ends and rings of wire, by metal alone
proc wiring_faults {} {
  check_wiring
}
