read_db $::env(OUT_DIR)/5_1_grt.odb
set_thread_count $::env(THREADS)
set reports $::env(OUT_DIR)/reports

# The top came down to 46 violations by the sixth iteration and held them
# through the seventh. The next one, the first on stubborn tiles, grew past
# the machine's 47 GB and was killed, so the router stops after the
# seventh and leaves the rest to the report.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_2_route.drc.rpt -verbose 1 -droute_end_iter 7

write_db $::env(OUT_DIR)/5_2_route.odb
