mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,slow,fib_close,input,1,540.0,388.8,151.2,g_tile[4].u_tile/fib_close,0.0,164.1,164.1,g_tile[2].u_tile/fib_close
func,slow,fib_cols,input,5,450.0,432.6,17.4,g_tile[7].u_tile/fib_cols[2],0.0,77.3,77.3,g_tile[2].u_tile/fib_cols[3]
func,slow,fib_data,input,256,700.0,558.9,141.1,g_tile[7].u_tile/fib_data[246],0.0,55.7,55.7,g_tile[1].u_tile/fib_data[184]
func,slow,fib_end,input,1,450.0,367.4,82.6,g_tile[7].u_tile/fib_end,0.0,149.2,149.2,g_tile[5].u_tile/fib_end
func,slow,fib_first,input,1,450.0,392.2,57.8,g_tile[4].u_tile/fib_first,0.0,133.1,133.1,g_tile[2].u_tile/fib_first
func,slow,fib_k_dim,input,17,450.0,453.2,-3.2,g_tile[3].u_tile/fib_k_dim[7],0.0,100.8,100.8,g_tile[1].u_tile/fib_k_dim[13]
func,slow,fib_keep_error,input,1,450.0,383.9,66.1,g_tile[4].u_tile/fib_keep_error,0.0,144.1,144.1,g_tile[6].u_tile/fib_keep_error
func,slow,fib_last,input,1,450.0,367.3,82.7,g_tile[4].u_tile/fib_last,0.0,151.9,151.9,g_tile[5].u_tile/fib_last
func,slow,fib_operand,input,1,450.0,422.5,27.5,g_tile[3].u_tile/fib_operand,0.0,125.4,125.4,g_tile[2].u_tile/fib_operand
func,slow,fib_pair_valid,input,8,600.0,404.0,196.0,g_tile[4].u_tile/fib_pair_valid[2],0.0,134.3,134.3,g_tile[2].u_tile/fib_pair_valid[5]
func,slow,fib_rows,input,5,450.0,422.4,27.6,g_tile[7].u_tile/fib_rows[3],0.0,124.7,124.7,g_tile[6].u_tile/fib_rows[0]
func,slow,fib_valid,input,1,450.0,412.7,37.3,g_tile[4].u_tile/fib_valid,0.0,146.3,146.3,g_tile[2].u_tile/fib_valid
func,slow,ld_credit,output,1,250.0,167.0,83.0,g_tile[4].u_tile/ld_credit,0.0,67.8,67.8,g_tile[1].u_tile/ld_credit
func,slow,res_data,output,32,250.0,233.3,16.7,g_tile[0].u_tile/res_data[23],0.0,48.2,48.2,g_tile[3].u_tile/res_data[5]
func,slow,res_error,output,1,250.0,176.6,73.4,g_tile[0].u_tile/res_error,0.0,51.7,51.7,g_tile[3].u_tile/res_error
func,slow,res_last,output,1,250.0,129.8,120.2,g_tile[0].u_tile/res_last,0.0,50.0,50.0,g_tile[0].u_tile/res_last
func,slow,res_ready,output,1,250.0,164.8,85.2,g_tile[4].u_tile/res_ready,0.0,51.4,51.4,g_tile[2].u_tile/res_ready
func,slow,res_request,input,1,450.0,278.3,171.7,g_tile[5].u_tile/res_request,0.0,74.7,74.7,g_tile[1].u_tile/res_request
func,slow,res_valid,output,1,250.0,164.4,85.6,g_tile[0].u_tile/res_valid,0.0,50.4,50.4,g_tile[3].u_tile/res_valid
func,slow,rst_n,input,1,450.0,285.8,164.2,g_tile[2].u_tile/rst_n,0.0,78.2,78.2,g_tile[0].u_tile/rst_n
func,slow,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,slow,scan_in,input,4,450.0,untimed,,,0.0,36.0,36.0,g_tile[0].u_tile/scan_in[0]
func,slow,scan_out,output,4,250.0,190.8,59.2,g_tile[2].u_tile/scan_out[2],0.0,64.8,64.8,g_tile[1].u_tile/scan_out[1]
func,slow,sts_capacity,output,1,250.0,192.4,57.6,g_tile[7].u_tile/sts_capacity,0.0,63.4,63.4,g_tile[3].u_tile/sts_capacity
func,slow,sts_computing,output,1,250.0,179.5,70.5,g_tile[5].u_tile/sts_computing,0.0,69.6,69.6,g_tile[1].u_tile/sts_computing
func,slow,sts_loading,output,1,250.0,184.5,65.5,g_tile[0].u_tile/sts_loading,0.0,83.4,83.4,g_tile[1].u_tile/sts_loading
func,slow,sts_order,output,1,250.0,174.1,75.9,g_tile[1].u_tile/sts_order,0.0,63.7,63.7,g_tile[3].u_tile/sts_order
func,slow,sts_products,output,3,250.0,193.2,56.8,g_tile[7].u_tile/sts_products[0],0.0,66.2,66.2,g_tile[3].u_tile/sts_products[2]
func,slow,sts_result_held,output,1,250.0,175.2,74.8,g_tile[7].u_tile/sts_result_held,0.0,68.3,68.3,g_tile[2].u_tile/sts_result_held
func,slow,sts_short,output,1,250.0,196.4,53.6,g_tile[7].u_tile/sts_short,0.0,65.4,65.4,g_tile[3].u_tile/sts_short
