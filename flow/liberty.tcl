# LLRT Liberty for sessions that time the test modes

# Read a list of Liberty files, the clock gates' arcs unconditioned
# The kit's ICG views give the CLK to GCLK arc the condition ENA or SE. With
# SE held at 1 by scan_en in shift mode, OpenSTA then passes no edge through
# the gate, and every register behind a clock gate goes untimed and out of
# the mean clock arrival that the port budgets count from. Sign-off times
# those registers. Each sequential view is read from a copy in the build
# folder without that condition, and a copy that lost no line stops the run.
proc llrt_read_liberty { libs { folder "" } } {
  if { $folder eq "" } {
    set folder $::env(OBJECTS_DIR)/liberty
  }
  file mkdir $folder
  foreach lib $libs {
    if { ![string match *SEQ_* [file tail $lib]] || [string match *SEQ_SRAM_* [file tail $lib]] } {
      read_liberty $lib
      continue
    }
    set copy $folder/[regsub {\.gz$} [file tail $lib] ""]
    set original [exec sh -c "zcat -f '$lib' | grep -c 'when : \"(ENA) + (!ENA \\* SE)\";' || true"]
    exec sh -c "zcat -f '$lib' | sed '/when : \"(ENA) + (!ENA \\* SE)\";/d' > '$copy.tmp'"
    set left [exec sh -c "grep -c 'when : \"(ENA) + (!ENA \\* SE)\";' '$copy.tmp' || true"]
    if { $original == 0 || $left != 0 } {
      utl::error FLW 804 "[file tail $lib]: $original clock gate conditions found and $left left in the copy."
    }
    file rename -force $copy.tmp $copy
    utl::info FLW 805 "[file tail $lib]: read without its $original clock gate conditions."
    read_liberty $copy
  }
}
