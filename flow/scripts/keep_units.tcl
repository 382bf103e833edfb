# Top's direct units kept as modules through flattening, so that the report counts each one
foreach unit {pfd_cluster_reset pfd_cluster_skid pfd_cluster_distributor pfd_cluster_fifo
              pfd_cluster_axi pfd_cluster_registers pfd_cluster_counters} {
  setattr -mod -set keep_hierarchy 1 ${unit}*
}
select -list-mod A:keep_hierarchy
