source $::env(SDMX_FLOW)/lib/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells
# The TPID change adds a compare beside the parser's tpid_hit register and its realignment
# fan-out, and a register bit with its decode and read-mux input in the configuration block, so
# five groups stand there. One more group in every other unit serves changes not yet known.
# Each group has 19 gates and one scan flop (the read-mux group none).
set clock_net [[$block findBTerm clk] getNet]
add_spare_group spare_tpid {*}[spare_centre {u_upl_rx.tpid_hit*}] 1 $clock_net
add_spare_group spare_realign {*}[spare_fanout_centre {u_upl_rx.tpid_hit$_DFF_P_}] 1 $clock_net
add_spare_group spare_upl_rx {*}[spare_centre {u_upl_rx.*}] 1 $clock_net
add_spare_group spare_cfg {*}[spare_centre {u_cfg.access_*}] 1 $clock_net
add_spare_group spare_cfg_read {*}[spare_centre {u_cfg.cfg_rdata*}] 0 $clock_net
foreach unit {u_upl_tx u_host_rx u_host_tx u_n2h_buf u_h2n_buf u_tables} {
  add_spare_group spare_$unit {*}[spare_centre "$unit.*"] 1 $clock_net
}

# scan chains
source $::env(SDMX_FLOW)/lib/stitch.tcl

# scan port buffers
# buffer_ports ran before the chains existed, so the scan ports may meet a flop directly. Each one
# gets a buffer beside its pin unless a buffer already stands there. scan_en was buffered with
# the other inputs, and test_mode gets its buffer and tree in the clock tree step.
set core [$block getCoreArea]
foreach name {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  set buffered 0
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }

  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set label [string map {[ _ ] {}} $name]
  set direction [expr {[$port getIoType] eq "INPUT" ? "input" : "output"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${direction}_$label]
  set inner_net [odb::dbNet_create $block ${label}_inner]
  if {$direction eq "input"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $port disconnect
    $port connect $inner_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: port buffer [$buffer getName] on $name"
}

# Cells made here come without supply connections.
global_connect
