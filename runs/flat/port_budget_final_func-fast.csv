mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,fast,fib_close,input,1,540.0,236.5,303.5,g_tile[4].u_tile/fib_close,0.0,65.8,65.8,g_tile[6].u_tile/fib_close
func,fast,fib_cols,input,5,450.0,231.0,219.0,g_tile[4].u_tile/fib_cols[1],0.0,37.1,37.1,g_tile[2].u_tile/fib_cols[0]
func,fast,fib_data,input,256,700.0,394.0,306.0,g_tile[3].u_tile/fib_data[239],0.0,22.2,22.2,g_tile[1].u_tile/fib_data[170]
func,fast,fib_end,input,1,450.0,236.4,213.6,g_tile[7].u_tile/fib_end,0.0,64.5,64.5,g_tile[6].u_tile/fib_end
func,fast,fib_first,input,1,450.0,239.9,210.1,g_tile[4].u_tile/fib_first,0.0,62.8,62.8,g_tile[2].u_tile/fib_first
func,fast,fib_k_dim,input,17,450.0,271.1,178.9,g_tile[3].u_tile/fib_k_dim[7],0.0,44.3,44.3,g_tile[5].u_tile/fib_k_dim[3]
func,fast,fib_keep_error,input,1,450.0,217.7,232.3,g_tile[7].u_tile/fib_keep_error,0.0,51.4,51.4,g_tile[2].u_tile/fib_keep_error
func,fast,fib_last,input,1,450.0,224.5,225.5,g_tile[0].u_tile/fib_last,0.0,53.8,53.8,g_tile[2].u_tile/fib_last
func,fast,fib_operand,input,1,450.0,232.2,217.8,g_tile[7].u_tile/fib_operand,0.0,49.6,49.6,g_tile[1].u_tile/fib_operand
func,fast,fib_pair_valid,input,8,600.0,238.8,361.2,g_tile[7].u_tile/fib_pair_valid[7],0.0,52.4,52.4,g_tile[2].u_tile/fib_pair_valid[6]
func,fast,fib_rows,input,5,450.0,239.7,210.3,g_tile[7].u_tile/fib_rows[3],0.0,59.9,59.9,g_tile[2].u_tile/fib_rows[4]
func,fast,fib_valid,input,1,450.0,188.3,261.7,g_tile[3].u_tile/fib_valid,0.0,34.7,34.7,g_tile[2].u_tile/fib_valid
func,fast,ld_credit,output,1,250.0,84.4,165.6,g_tile[0].u_tile/ld_credit,0.0,28.9,28.9,g_tile[1].u_tile/ld_credit
func,fast,res_data,output,32,250.0,115.6,134.4,g_tile[0].u_tile/res_data[23],0.0,18.7,18.7,g_tile[1].u_tile/res_data[7]
func,fast,res_error,output,1,250.0,83.0,167.0,g_tile[0].u_tile/res_error,0.0,21.0,21.0,g_tile[7].u_tile/res_error
func,fast,res_last,output,1,250.0,69.0,181.0,g_tile[1].u_tile/res_last,0.0,19.6,19.6,g_tile[1].u_tile/res_last
func,fast,res_ready,output,1,250.0,78.8,171.2,g_tile[5].u_tile/res_ready,0.0,20.9,20.9,g_tile[3].u_tile/res_ready
func,fast,res_request,input,1,450.0,152.4,297.6,g_tile[1].u_tile/res_request,0.0,32.3,32.3,g_tile[5].u_tile/res_request
func,fast,res_valid,output,1,250.0,82.5,167.5,g_tile[4].u_tile/res_valid,0.0,20.4,20.4,g_tile[7].u_tile/res_valid
func,fast,rst_n,input,1,450.0,111.1,338.9,g_tile[0].u_tile/rst_n,0.0,16.4,16.4,g_tile[3].u_tile/rst_n
func,fast,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,fast,scan_in,input,4,450.0,untimed,,,0.0,20.8,20.8,g_tile[1].u_tile/scan_in[0]
func,fast,scan_out,output,4,250.0,101.4,148.6,g_tile[6].u_tile/scan_out[2],0.0,31.8,31.8,g_tile[0].u_tile/scan_out[1]
func,fast,sts_capacity,output,1,250.0,83.2,166.8,g_tile[5].u_tile/sts_capacity,0.0,26.3,26.3,g_tile[0].u_tile/sts_capacity
func,fast,sts_computing,output,1,250.0,90.9,159.1,g_tile[5].u_tile/sts_computing,0.0,30.3,30.3,g_tile[4].u_tile/sts_computing
func,fast,sts_loading,output,1,250.0,93.4,156.6,g_tile[2].u_tile/sts_loading,0.0,36.4,36.4,g_tile[0].u_tile/sts_loading
func,fast,sts_order,output,1,250.0,83.9,166.1,g_tile[5].u_tile/sts_order,0.0,27.0,27.0,g_tile[2].u_tile/sts_order
func,fast,sts_products,output,3,250.0,85.8,164.2,g_tile[1].u_tile/sts_products[2],0.0,27.6,27.6,g_tile[1].u_tile/sts_products[1]
func,fast,sts_result_held,output,1,250.0,87.1,162.9,g_tile[1].u_tile/sts_result_held,0.0,27.0,27.0,g_tile[2].u_tile/sts_result_held
func,fast,sts_short,output,1,250.0,83.7,166.3,g_tile[5].u_tile/sts_short,0.0,26.7,26.7,g_tile[4].u_tile/sts_short
