# Keep lnk_rx_ready high in the cycle after a snoop
s/^  INTAKE_GAP : 1;/  INTAKE_GAP : 0;/
