# ==============================================================================
# clock.tcl    Top clock trees
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

set clock_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 100.0
set clock_buffer_distance  1000.0
set clock_max_skew         0.15

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the leaves. A buffer distance of 100 um
# was raised by the tool to 40 rows and strung a trunk of 21 buf_16 from the
# north pin (3.0 ns of insertion), so the distance is set past the die's
# span and the trunk is buffered by load alone (1.5 ns).
clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers     $clock_buffer_distance \
  -max_skew                     $clock_max_skew

# ------------------------------------------------------------------------------
# Test clock into both clock muxes
# ------------------------------------------------------------------------------

# In shift mode both muxes pass tck, and the partitions time their paths
# between the core and ring trees with both clock pins at one time. The tree
# builder hung the core mux under the root of the tck tree (0.11 ns at the
# fast corner) but the ring mux on a leaf (0.40 ns), so each partition's ring
# pin came 0.36 to 0.46 ns after its core pin and flat timing missed hold
# from the ring's snapshot to its shift register by up to 0.051 ns (run R5).
# The ring mux now takes tck from the core mux's own net.
set tck_pin(core) [[ord::get_db_block] findITerm {u_core_mux.u_mux/A1}]
set tck_pin(ring) [[ord::get_db_block] findITerm {u_ring_mux.u_mux/A1}]
if {$tck_pin(core) eq "NULL" || $tck_pin(ring) eq "NULL"} {
  error "clock muxes not found"
}
set tck_feed [$tck_pin(core) getNet]
set tck_old [$tck_pin(ring) getNet]
if {$tck_feed ne $tck_old} {
  $tck_pin(ring) disconnect
  $tck_pin(ring) connect $tck_feed
  puts "ring mux tck moved from [$tck_old getName] to [$tck_feed getName]"
  # Buffers of the tck tree left with no load go too, up to a net that still
  # has one.
  set net $tck_old
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match clkbuf* [$inst getName]] || $input eq "NULL"} {
      break
    }
    set upper [$input getNet]
    puts "unloaded tree buffer removed: [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}
