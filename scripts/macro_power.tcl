# Specified macro power

# Read the macro_mw entries of the [power] table of a limits file, in watts by master
# Any other form of macro_mw stops the read, so that a macro can't fall back to its Liberty power unseen.
proc read_macro_power {path} {
  set handle [open $path]
  set table ""
  set power {}
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\[+\s*([^]\s]+)\s*\]+$} $line -> table]} continue
    if {[string first macro_mw $line] < 0 && ![string match power.macro_mw* $table]} continue
    if {$table ne "power" || ![regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)$} $line -> master milliwatts]} {
      close $handle
      error "macro_power: $path: can't read '$line' under \[$table\]"
    }
    dict set power $master [expr {$milliwatts * 1e-3}]
  }
  close $handle
  if {[dict size $power] == 0} { error "macro_power: $path gives no macro_mw under \[power\]" }
  return $power
}
