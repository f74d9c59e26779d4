chain,domain,flops,out_cell,first_flop,last_flop
0,ring_clk,330,BUFx2,u_core_reset_to_ring.stage1$_SDFF_PP0_,u_ring_node.response_data[4]$_DFFE_PP_
1,clk,2442,BUFx2,g_client[0].u_client.ingress_id_q[4]$_DFFE_PP_,g_bank[0].u_bank.tag_line_q[3]$_DFFE_PP_
2,clk,2441,INVx2,g_client[3].u_client.ingress_va_q[44]$_DFFE_PP_,g_bank[0].u_bank.fill_page_q[22]$_DFFE_PP_
3,clk,2442,BUFx2,g_client[5].u_client.ingress_va_q[28]$_DFFE_PP_,g_bank[1].u_bank.fill_page_q[21]$_DFFE_PP_
4,clk,2442,BUFx2,g_client[8].u_client.ingress_va_q[48]$_DFFE_PP_,g_bank[1].u_bank.write_set[2]$_DFFE_PP_
5,clk,2442,BUFx2,g_client[10].u_client.ingress_id_q[0]$_DFFE_PP_,g_bank[3].u_bank.write_set[7]$_DFFE_PP_
6,clk,2441,INVx2,g_client[12].u_client.ingress_id_q[10]$_DFFE_PP_,g_bank[3].u_bank.fill_page_q[7]$_DFFE_PP_
7,clk,2442,BUFx2,g_client[15].u_client.ingress_va_q[49]$_DFFE_PP_,u_walker.u_dir.cache_valid_q[112]$_SDFFE_PP0P_
