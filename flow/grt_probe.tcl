# Global-route probe

# Route a placed database with the flow's routing settings and a few overflow
# iterations, allowing congestion, so that a placement is judged before the tree
read_db $::env(PROBE_ODB)
source $::env(TAS_FLOW)/route.tcl
global_route -allow_congestion -congestion_iterations $::env(PROBE_ITERATIONS) \
    -congestion_report_file $::env(PROBE_REPORT) -verbose
