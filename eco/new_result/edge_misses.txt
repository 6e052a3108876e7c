# Cases of tests/new_result_edges_tb.sv that fail on release 1.3's RTL, with the reason.
command3_counts: COMMAND 3 written in a result's cycle leaves COUNT_UPDATES at 1 and UPDATE_CYCLES_MAX at the result's UPDATE_CYCLES, where the bench reads the interface's "the clear wins" as applying in the result's cycle; the RTL counts the update one cycle after it, so the clear in the result's cycle comes first and the count follows. The interface does not say in which cycle COUNT_UPDATES counts, so either the interface or the RTL must change; the flag itself behaves as specified
