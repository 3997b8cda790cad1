mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,fast,fib_close,input,1,540.0,432.8,107.2,g_tile[3].u_tile/fib_close,0.0,57.5,57.5,g_tile[0].u_tile/fib_close
func,fast,fib_cols,input,5,450.0,216.0,234.0,g_tile[7].u_tile/fib_cols[0],0.0,25.5,25.5,g_tile[6].u_tile/fib_cols[1]
func,fast,fib_data,input,256,700.0,507.9,192.1,g_tile[3].u_tile/fib_data[214],0.0,1.2,1.2,g_tile[0].u_tile/fib_data[21]
func,fast,fib_end,input,1,450.0,195.3,254.7,g_tile[4].u_tile/fib_end,0.0,31.8,31.8,g_tile[2].u_tile/fib_end
func,fast,fib_first,input,1,450.0,199.0,251.0,g_tile[4].u_tile/fib_first,0.0,30.1,30.1,g_tile[2].u_tile/fib_first
func,fast,fib_k_dim,input,17,450.0,263.1,186.9,g_tile[4].u_tile/fib_k_dim[16],0.0,24.0,24.0,g_tile[1].u_tile/fib_k_dim[7]
func,fast,fib_keep_error,input,1,450.0,199.3,250.7,g_tile[3].u_tile/fib_keep_error,0.0,40.4,40.4,g_tile[5].u_tile/fib_keep_error
func,fast,fib_last,input,1,450.0,220.3,229.7,g_tile[4].u_tile/fib_last,0.0,47.3,47.3,g_tile[2].u_tile/fib_last
func,fast,fib_operand,input,1,450.0,156.0,294.0,g_tile[3].u_tile/fib_operand,0.0,31.8,31.8,g_tile[2].u_tile/fib_operand
func,fast,fib_pair_valid,input,8,600.0,429.8,170.2,g_tile[3].u_tile/fib_pair_valid[2],0.0,14.5,14.5,g_tile[0].u_tile/fib_pair_valid[1]
func,fast,fib_rows,input,5,450.0,214.2,235.8,g_tile[7].u_tile/fib_rows[2],0.0,-3.9,-3.9,g_tile[6].u_tile/fib_rows[0]
func,fast,fib_valid,input,1,450.0,135.8,314.2,g_tile[4].u_tile/fib_valid,0.0,-15.0,-15.0,g_tile[6].u_tile/fib_valid
func,fast,ld_credit,output,1,250.0,91.0,159.0,g_tile[0].u_tile/ld_credit,0.0,26.5,26.5,g_tile[6].u_tile/ld_credit
func,fast,res_data,output,32,250.0,113.0,137.0,g_tile[1].u_tile/res_data[23],0.0,21.4,21.4,g_tile[3].u_tile/res_data[20]
func,fast,res_error,output,1,250.0,87.7,162.3,g_tile[1].u_tile/res_error,0.0,23.6,23.6,g_tile[3].u_tile/res_error
func,fast,res_last,output,1,250.0,75.6,174.4,g_tile[1].u_tile/res_last,0.0,19.9,19.9,g_tile[1].u_tile/res_last
func,fast,res_ready,output,1,250.0,87.4,162.6,g_tile[5].u_tile/res_ready,0.0,22.8,22.8,g_tile[6].u_tile/res_ready
func,fast,res_request,input,1,450.0,147.0,303.0,g_tile[4].u_tile/res_request,0.0,16.8,16.8,g_tile[1].u_tile/res_request
func,fast,res_valid,output,1,250.0,87.2,162.8,g_tile[0].u_tile/res_valid,0.0,22.1,22.1,g_tile[3].u_tile/res_valid
func,fast,rst_n,input,1,450.0,192.0,258.0,g_tile[7].u_tile/rst_n,0.0,19.9,19.9,g_tile[1].u_tile/rst_n
func,fast,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,fast,scan_in,input,4,450.0,untimed,,,0.0,28.9,28.9,g_tile[1].u_tile/scan_in[2]
func,fast,scan_out,output,4,250.0,108.8,141.2,g_tile[1].u_tile/scan_out[2],0.0,25.0,25.0,g_tile[0].u_tile/scan_out[3]
func,fast,sts_capacity,output,1,250.0,85.4,164.6,g_tile[1].u_tile/sts_capacity,0.0,21.3,21.3,g_tile[2].u_tile/sts_capacity
func,fast,sts_computing,output,1,250.0,86.4,163.6,g_tile[1].u_tile/sts_computing,0.0,20.2,20.2,g_tile[2].u_tile/sts_computing
func,fast,sts_loading,output,1,250.0,81.9,168.1,g_tile[5].u_tile/sts_loading,0.0,20.2,20.2,g_tile[2].u_tile/sts_loading
func,fast,sts_order,output,1,250.0,81.7,168.3,g_tile[1].u_tile/sts_order,0.0,19.4,19.4,g_tile[2].u_tile/sts_order
func,fast,sts_products,output,3,250.0,88.5,161.5,g_tile[7].u_tile/sts_products[1],0.0,19.0,19.0,g_tile[6].u_tile/sts_products[0]
func,fast,sts_result_held,output,1,250.0,91.2,158.8,g_tile[3].u_tile/sts_result_held,0.0,23.5,23.5,g_tile[2].u_tile/sts_result_held
func,fast,sts_short,output,1,250.0,83.3,166.7,g_tile[1].u_tile/sts_short,0.0,20.3,20.3,g_tile[2].u_tile/sts_short
