# Cases of tests/new_result_edges_tb.sv that fail on release 1.3's RTL, with the reason. None
# today: command3_counts checks the outcome that the interface now states (section "Requests
# that meet") and passes.
