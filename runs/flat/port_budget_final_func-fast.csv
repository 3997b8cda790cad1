mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,fast,fib_close,input,1,540.0,229.4,310.6,g_tile[4].u_tile/fib_close,0.0,70.3,70.3,g_tile[2].u_tile/fib_close
func,fast,fib_cols,input,5,450.0,242.0,208.0,g_tile[7].u_tile/fib_cols[2],0.0,30.1,30.1,g_tile[2].u_tile/fib_cols[3]
func,fast,fib_data,input,256,700.0,331.7,368.3,g_tile[7].u_tile/fib_data[246],0.0,13.5,13.5,g_tile[1].u_tile/fib_data[184]
func,fast,fib_end,input,1,450.0,221.6,228.4,g_tile[4].u_tile/fib_end,0.0,67.6,67.6,g_tile[6].u_tile/fib_end
func,fast,fib_first,input,1,450.0,237.0,213.0,g_tile[4].u_tile/fib_first,0.0,55.9,55.9,g_tile[2].u_tile/fib_first
func,fast,fib_k_dim,input,17,450.0,281.7,168.3,g_tile[3].u_tile/fib_k_dim[7],0.0,35.2,35.2,g_tile[1].u_tile/fib_k_dim[13]
func,fast,fib_keep_error,input,1,450.0,221.3,228.7,g_tile[4].u_tile/fib_keep_error,0.0,59.7,59.7,g_tile[6].u_tile/fib_keep_error
func,fast,fib_last,input,1,450.0,212.8,237.2,g_tile[4].u_tile/fib_last,0.0,69.6,69.6,g_tile[5].u_tile/fib_last
func,fast,fib_operand,input,1,450.0,221.9,228.1,g_tile[0].u_tile/fib_operand,0.0,51.2,51.2,g_tile[2].u_tile/fib_operand
func,fast,fib_pair_valid,input,8,600.0,242.9,357.1,g_tile[4].u_tile/fib_pair_valid[2],0.0,54.9,54.9,g_tile[2].u_tile/fib_pair_valid[1]
func,fast,fib_rows,input,5,450.0,234.6,215.4,g_tile[7].u_tile/fib_rows[2],0.0,52.3,52.3,g_tile[6].u_tile/fib_rows[0]
func,fast,fib_valid,input,1,450.0,223.4,226.6,g_tile[4].u_tile/fib_valid,0.0,58.0,58.0,g_tile[6].u_tile/fib_valid
func,fast,ld_credit,output,1,250.0,83.5,166.5,g_tile[4].u_tile/ld_credit,0.0,28.9,28.9,g_tile[1].u_tile/ld_credit
func,fast,res_data,output,32,250.0,114.9,135.1,g_tile[6].u_tile/res_data[23],0.0,18.7,18.7,g_tile[1].u_tile/res_data[5]
func,fast,res_error,output,1,250.0,82.3,167.7,g_tile[0].u_tile/res_error,0.0,21.0,21.0,g_tile[3].u_tile/res_error
func,fast,res_last,output,1,250.0,68.9,181.1,g_tile[0].u_tile/res_last,0.0,19.6,19.6,g_tile[0].u_tile/res_last
func,fast,res_ready,output,1,250.0,76.9,173.1,g_tile[4].u_tile/res_ready,0.0,20.7,20.7,g_tile[5].u_tile/res_ready
func,fast,res_request,input,1,450.0,123.9,326.1,g_tile[5].u_tile/res_request,0.0,16.7,16.7,g_tile[1].u_tile/res_request
func,fast,res_valid,output,1,250.0,77.0,173.0,g_tile[0].u_tile/res_valid,0.0,20.2,20.2,g_tile[3].u_tile/res_valid
func,fast,rst_n,input,1,450.0,128.8,321.2,g_tile[3].u_tile/rst_n,0.0,26.7,26.7,g_tile[4].u_tile/rst_n
func,fast,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,fast,scan_in,input,4,450.0,untimed,,,0.0,26.0,26.0,g_tile[1].u_tile/scan_in[0]
func,fast,scan_out,output,4,250.0,102.0,148.0,g_tile[2].u_tile/scan_out[2],0.0,31.7,31.7,g_tile[1].u_tile/scan_out[1]
func,fast,sts_capacity,output,1,250.0,88.5,161.5,g_tile[7].u_tile/sts_capacity,0.0,26.5,26.5,g_tile[3].u_tile/sts_capacity
func,fast,sts_computing,output,1,250.0,85.8,164.2,g_tile[0].u_tile/sts_computing,0.0,29.6,29.6,g_tile[1].u_tile/sts_computing
func,fast,sts_loading,output,1,250.0,91.6,158.4,g_tile[7].u_tile/sts_loading,0.0,36.1,36.1,g_tile[1].u_tile/sts_loading
func,fast,sts_order,output,1,250.0,83.4,166.6,g_tile[1].u_tile/sts_order,0.0,26.7,26.7,g_tile[3].u_tile/sts_order
func,fast,sts_products,output,3,250.0,90.0,160.0,g_tile[7].u_tile/sts_products[0],0.0,27.5,27.5,g_tile[1].u_tile/sts_products[1]
func,fast,sts_result_held,output,1,250.0,84.6,165.4,g_tile[7].u_tile/sts_result_held,0.0,28.5,28.5,g_tile[2].u_tile/sts_result_held
func,fast,sts_short,output,1,250.0,88.2,161.8,g_tile[7].u_tile/sts_short,0.0,27.0,27.0,g_tile[3].u_tile/sts_short
