# ECO 1 on release 1.0: out_erasure is also set for every bin with out_ingress

# Start and output
set eco1_start build/ins/6_final.odb
set eco1_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco1"}]
set eco1_cones $eco1_dir/cones.rpt

# The changed register takes its frozen cone joined with another frozen cone
# (eco1_cones). The other cone ends near the flag macro, about 850 um from the
# register, so a buffer from the nearest spare group takes it off its driver,
# and a mux wired as an OR (select and one input on the register's own cone)
# joins the two at the register.
set eco1_buffer sg13g2_buf_4
set eco1_join sg13g2_mux2_2
