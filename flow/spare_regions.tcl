# spare regions and their instance prefixes
# The first prefix that matches takes a cell, so the units of u_bin_update come
# ahead of its own registers. Names are matched with their escapes removed.
set ::spare_regions {
  warp_x     u_warp_x.
  warp_y     u_warp_y.
  vtx_in     u_vtx_in.
  tri_setup  u_tri_setup.
  tri_queue  u_tri_queue.
  coverage   u_coverage.
  list       u_bin_update.u_list.
  command    u_bin_update.u_command.
  scheduler  u_bin_update.u_scheduler.
  chunks     u_bin_update.u_chunks.
  bank0      u_bin_update.g_bank[0].
  bank1      u_bin_update.g_bank[1].
  bank2      u_bin_update.g_bank[2].
  bank3      u_bin_update.g_bank[3].
  bank4      u_bin_update.g_bank[4].
  bank5      u_bin_update.g_bank[5].
  bank6      u_bin_update.g_bank[6].
  bank7      u_bin_update.g_bank[7].
  bin_update u_bin_update.
  csr        u_csr.
  axi_slave  u_axi_slave.
}

proc spare_region_of {name} {
  set name [string map {\\ {}} $name]
  foreach {region prefix} $::spare_regions {
    if {[string first $prefix $name] == 0} {
      return $region
    }
  }
  return ""
}
