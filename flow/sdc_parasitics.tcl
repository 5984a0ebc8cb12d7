# Port budgets count from the register nearest its clock's mean arrival (at_mean_arrival in
# flow/wsb.sdc), which is chosen when the SDC is read, on the parasitics loaded then. Sign-off
# reads the SDC on extracted wires. A session that reads SPEF after loading its database calls
# this to read the SDC again, so that its port paths start from the register that sign-off
# chooses; wire RC is left as it is. Timed on the routed design of run r35 (extracted wires),
# the port register u_ingest.packet[14] read +0.030 ns of hold with the register chosen at
# load and -0.003 ns after reading the SDC again, where sign-off read -0.003 ns.
proc read_sdc_on_parasitics {} {
  global sdc_files
  foreach sdc $sdc_files { read_sdc $sdc }
}
