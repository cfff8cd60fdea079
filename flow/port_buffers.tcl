# ==========================================================================
# port_buffers.tcl : buffers on inputs that port buffering left out
# ==========================================================================

# Port buffering leaves out inputs that it takes for clock logic, such as
# key_valid, which reaches the enable of the key clock gate. Sign-off wants
# a buffer at every input that switches, so each one is added here.
set block       [ord::get_db_block]
set clock_ports {core_clk ring_clk}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports} {
    continue
  }

  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  set label [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
    -buffer_name port_buffer_$label -net_name port_buffered_$label
  utl::info FLW 9401 "port buffer added on $name"
}

# Timing repair after routing has moved logic onto a port net and left
# the port without its buffer (flash_rd_valid, run 024), so the port nets
# are held from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getName] ni $clock_ports && [$bterm getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
