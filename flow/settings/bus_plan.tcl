# Bus plan settings

# Threads for the extraction and the timer
set bus_threads 2

# Outline the regions below are drawn for, core width and height in um
set bus_core_size {311.742 240.030}

# Station regions in core coordinates, {x1 y1 x2 y2} in um
set bus_regions {
  link_west_north {0.0 120.0 56.97 240.03}
  link_west_south {0.0 0.0 56.97 120.0}
  station_north {0.0 120.0 56.97 156.03}
  station_south {0.0 84.0 56.97 120.0}
  emulator_east_north {274.75 120.0 311.742 240.03}
  emulator_east_south {274.75 0.0 311.742 120.0}
}

# Centre channel cut at the west edge of the PLL gap, {x y1 y2} in um, where the line buses are counted
set bus_channel_cut {125.87 84.0 156.03}

# Buses. A bus's nets are traced from its input ports and from the output pins of its sources through logic
# to the first register D pin, macro pin or output port of the bus. Sources are {instance pattern, pin pattern},
# stations {instance pattern, region, optional first and last bit}.
# Timing takes the worst setup path ending at the "to" registers or starting at the "from" registers.
# Spacing is the longest driver-to-load distance on any bus net; local applies to nets on a macro pin.
set bus_plan {
  link_rx {
    ports {lnk_rx_valid lnk_rx_class* lnk_rx_hdr* lnk_rx_data* lnk_rx_last}
    sources {}
    stations {
      {link_rx.rx_valid_reg link_west_north}
      {link_rx.rx_class[*]_reg link_west_north}
      {link_rx.rx_hdr[*]_reg link_west_north}
      {link_rx.rx_data[*]_reg link_west_north}
      {link_rx.rx_last_reg link_west_north}
      {link_rx.lookup_select[*]_reg link_west_north}
    }
    to {link_rx.rx_*_reg link_rx.lookup_select[*]_reg}
    from {}
    layers {M1 M2 M3 M4 M5 M6}
    spacing 100
  }
  link_tx {
    ports {lnk_tx_valid lnk_tx_class* lnk_tx_hdr* lnk_tx_data* lnk_tx_last}
    sources {{link_tx.lnk_tx_*_reg *} {link_tx.out_valid_reg *}}
    stations {
      {link_tx.out_valid_reg link_west_south}
      {link_tx.lnk_tx_class[*]_reg link_west_south}
      {link_tx.lnk_tx_hdr[*]_reg link_west_south}
      {link_tx.lnk_tx_data[*]_reg link_west_south}
      {link_tx.lnk_tx_last_reg link_west_south}
    }
    to {}
    from {link_tx.lnk_tx_*_reg link_tx.out_valid_reg}
    layers {M1 M2 M3 M4 M5 M6}
    spacing 100
  }
  line_read {
    ports {}
    sources {{data_array.part[*].way[*].sram.macro rd_out*} {data_array.station_data[*]_reg *}}
    stations {
      {data_array.station_data[*]_reg station_north 0 127}
      {data_array.station_data[*]_reg station_south 128 255}
    }
    to {data_array.station_data[*]_reg}
    from {data_array.station_data[*]_reg}
    layers {M1 M2 M3 M4 M5 M6 M7}
    spacing 100
    local 50
  }
  line_write {
    ports {}
    sources {{link_rx.rx_data[*]_reg *}}
    stations {
      {link_rx.rx_data[*]_reg link_west_north}
    }
    to {}
    from {link_rx.rx_data[*]_reg}
    layers {M1 M2 M3 M4 M5 M6 M7}
    spacing 100
    local 15
  }
  emu_in {
    ports {emu_in_data* emu_in_last}
    sources {{emu_bridge.in_word_q[*][*]_reg *}}
    stations {
      {emu_bridge.in_word_q[*][*]_reg emulator_east_north}
    }
    to {emu_bridge.in_word_q[*][*]_reg}
    from {emu_bridge.in_word_q[*][*]_reg}
    layers {M1 M2 M3 M4 M5 M6}
    spacing 100
  }
  emu_out {
    ports {emu_out_data* emu_out_last}
    sources {{model_port.model_out_data[*]_reg *} {emu_bridge.out_word_q[*][*]_reg *}
             {emu_bridge.out_data_q[*]_reg *} {emu_bridge.out_last_q_reg *}}
    stations {
      {emu_bridge.out_word_q[*][*]_reg emulator_east_south}
      {emu_bridge.out_data_q[*]_reg emulator_east_south}
    }
    to {emu_bridge.out_word_q[*][*]_reg emu_bridge.out_data_q[*]_reg}
    from {emu_bridge.out_word_q[*][*]_reg emu_bridge.out_data_q[*]_reg}
    layers {M1 M2 M3 M4 M5 M6}
    spacing 100
  }
}
