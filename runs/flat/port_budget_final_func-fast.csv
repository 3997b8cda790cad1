mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,fast,fib_close,input,1,540.0,256.7,283.3,g_tile[4].u_tile/fib_close,0.0,84.2,84.2,g_tile[2].u_tile/fib_close
func,fast,fib_cols,input,5,450.0,289.0,161.0,g_tile[0].u_tile/fib_cols[0],0.0,71.3,71.3,g_tile[1].u_tile/fib_cols[4]
func,fast,fib_data,input,256,700.0,386.6,313.4,g_tile[3].u_tile/fib_data[247],0.0,34.5,34.5,g_tile[1].u_tile/fib_data[215]
func,fast,fib_end,input,1,450.0,268.6,181.4,g_tile[4].u_tile/fib_end,0.0,74.3,74.3,g_tile[2].u_tile/fib_end
func,fast,fib_first,input,1,450.0,272.8,177.2,g_tile[0].u_tile/fib_first,0.0,70.6,70.6,g_tile[2].u_tile/fib_first
func,fast,fib_k_dim,input,17,450.0,332.8,117.2,g_tile[3].u_tile/fib_k_dim[3],0.0,53.3,53.3,g_tile[1].u_tile/fib_k_dim[2]
func,fast,fib_keep_error,input,1,450.0,277.3,172.7,g_tile[0].u_tile/fib_keep_error,0.0,84.2,84.2,g_tile[6].u_tile/fib_keep_error
func,fast,fib_last,input,1,450.0,243.9,206.1,g_tile[4].u_tile/fib_last,0.0,79.8,79.8,g_tile[6].u_tile/fib_last
func,fast,fib_operand,input,1,450.0,266.7,183.3,g_tile[4].u_tile/fib_operand,0.0,71.1,71.1,g_tile[6].u_tile/fib_operand
func,fast,fib_pair_valid,input,8,600.0,268.0,332.0,g_tile[0].u_tile/fib_pair_valid[5],0.0,78.3,78.3,g_tile[2].u_tile/fib_pair_valid[0]
func,fast,fib_rows,input,5,450.0,291.8,158.2,g_tile[4].u_tile/fib_rows[1],0.0,63.5,63.5,g_tile[5].u_tile/fib_rows[4]
func,fast,fib_valid,input,1,450.0,205.1,244.9,g_tile[4].u_tile/fib_valid,0.0,48.4,48.4,g_tile[5].u_tile/fib_valid
func,fast,ld_credit,output,1,250.0,87.4,162.6,g_tile[5].u_tile/ld_credit,0.0,29.6,29.6,g_tile[3].u_tile/ld_credit
func,fast,res_data,output,32,250.0,115.1,134.9,g_tile[0].u_tile/res_data[23],0.0,17.7,17.7,g_tile[1].u_tile/res_data[13]
func,fast,res_error,output,1,250.0,78.4,171.6,g_tile[0].u_tile/res_error,0.0,20.3,20.3,g_tile[3].u_tile/res_error
func,fast,res_last,output,1,250.0,69.7,180.3,g_tile[1].u_tile/res_last,0.0,18.8,18.8,g_tile[1].u_tile/res_last
func,fast,res_ready,output,1,250.0,82.6,167.4,g_tile[4].u_tile/res_ready,0.0,18.8,18.8,g_tile[2].u_tile/res_ready
func,fast,res_request,input,1,450.0,130.6,319.4,g_tile[2].u_tile/res_request,0.0,29.9,29.9,g_tile[4].u_tile/res_request
func,fast,res_valid,output,1,250.0,82.8,167.2,g_tile[0].u_tile/res_valid,0.0,19.8,19.8,g_tile[3].u_tile/res_valid
func,fast,rst_n,input,1,450.0,127.2,322.8,g_tile[2].u_tile/rst_n,0.0,36.8,36.8,g_tile[1].u_tile/rst_n
func,fast,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,fast,scan_in,input,4,450.0,untimed,,,0.0,24.9,24.9,g_tile[0].u_tile/scan_in[0]
func,fast,scan_out,output,4,250.0,104.2,145.8,g_tile[2].u_tile/scan_out[2],0.0,32.4,32.4,g_tile[4].u_tile/scan_out[1]
func,fast,sts_capacity,output,1,250.0,93.3,156.7,g_tile[3].u_tile/sts_capacity,0.0,27.0,27.0,g_tile[0].u_tile/sts_capacity
func,fast,sts_computing,output,1,250.0,92.4,157.6,g_tile[4].u_tile/sts_computing,0.0,30.6,30.6,g_tile[7].u_tile/sts_computing
func,fast,sts_loading,output,1,250.0,97.8,152.2,g_tile[5].u_tile/sts_loading,0.0,38.4,38.4,g_tile[0].u_tile/sts_loading
func,fast,sts_order,output,1,250.0,90.7,159.3,g_tile[4].u_tile/sts_order,0.0,27.5,27.5,g_tile[0].u_tile/sts_order
func,fast,sts_products,output,3,250.0,95.7,154.3,g_tile[0].u_tile/sts_products[2],0.0,30.1,30.1,g_tile[4].u_tile/sts_products[0]
func,fast,sts_result_held,output,1,250.0,91.9,158.1,g_tile[4].u_tile/sts_result_held,0.0,27.9,27.9,g_tile[0].u_tile/sts_result_held
func,fast,sts_short,output,1,250.0,92.2,157.8,g_tile[7].u_tile/sts_short,0.0,27.8,27.8,g_tile[0].u_tile/sts_short
