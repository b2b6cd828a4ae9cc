# changed registers of the base: a register pattern, then gates in front of its D pin
# Each gate is {master {pin net ...}}, where dnet is the old D net, out the new one, mid a net between the
# gates, leaf:CELL/PIN an output of the base and new:CELL/PIN one of a new flop.

# a tail flit loses its valid at the wire register
u_response_xbar\.g_output\[(?P<link>\d)\]\.wire_from\[(?P<half>\d)\]\$_SDFF_PP0_ {AND2x2_ASAP7_75t_R {A dnet B new:u_response_xbar.g_output[<link>].half_dropped[<half>]$_SDFF_PP0_/QN Y out}}

# and is counted as unexpected, outside a core reset
g_link\[(?P<link>\d)\]\.u_link\.u_reorder\.unexpected_response\$_SDFF_PP0_ {NOR2x1_ASAP7_75t_R {A leaf:u_reset_sync_core.stage2$_DFF_P_/QN B new:u_response_xbar.g_output[<link>].wire_dropped$_SDFF_PP0_/QN Y mid}} {OR2x2_ASAP7_75t_R {A dnet B mid Y out}}
