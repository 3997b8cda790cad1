mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,slow,fib_close,input,1,540.0,443.2,96.8,g_tile[4].u_tile/fib_close,0.0,169.1,169.1,g_tile[1].u_tile/fib_close
func,slow,fib_cols,input,5,450.0,477.8,-27.8,g_tile[7].u_tile/fib_cols[1],0.0,146.6,146.6,g_tile[1].u_tile/fib_cols[4]
func,slow,fib_data,input,256,700.0,597.7,102.3,g_tile[3].u_tile/fib_data[247],0.0,81.7,81.7,g_tile[1].u_tile/fib_data[215]
func,slow,fib_end,input,1,450.0,452.8,-2.8,g_tile[4].u_tile/fib_end,0.0,149.6,149.6,g_tile[2].u_tile/fib_end
func,slow,fib_first,input,1,450.0,453.9,-3.9,g_tile[7].u_tile/fib_first,0.0,143.8,143.8,g_tile[2].u_tile/fib_first
func,slow,fib_k_dim,input,17,450.0,517.6,-67.6,g_tile[3].u_tile/fib_k_dim[3],0.0,119.5,119.5,g_tile[1].u_tile/fib_k_dim[2]
func,slow,fib_keep_error,input,1,450.0,451.2,-1.2,g_tile[0].u_tile/fib_keep_error,0.0,162.5,162.5,g_tile[6].u_tile/fib_keep_error
func,slow,fib_last,input,1,450.0,425.4,24.6,g_tile[4].u_tile/fib_last,0.0,163.5,163.5,g_tile[6].u_tile/fib_last
func,slow,fib_operand,input,1,450.0,448.3,1.7,g_tile[4].u_tile/fib_operand,0.0,150.1,150.1,g_tile[6].u_tile/fib_operand
func,slow,fib_pair_valid,input,8,600.0,459.1,140.9,g_tile[0].u_tile/fib_pair_valid[5],0.0,154.7,154.7,g_tile[1].u_tile/fib_pair_valid[0]
func,slow,fib_rows,input,5,450.0,465.5,-15.5,g_tile[4].u_tile/fib_rows[1],0.0,129.9,129.9,g_tile[5].u_tile/fib_rows[4]
func,slow,fib_valid,input,1,450.0,385.3,64.7,g_tile[4].u_tile/fib_valid,0.0,133.0,133.0,g_tile[5].u_tile/fib_valid
func,slow,ld_credit,output,1,250.0,176.4,73.6,g_tile[6].u_tile/ld_credit,0.0,69.4,69.4,g_tile[3].u_tile/ld_credit
func,slow,res_data,output,32,250.0,235.6,14.4,g_tile[0].u_tile/res_data[23],0.0,47.6,47.6,g_tile[1].u_tile/res_data[13]
func,slow,res_error,output,1,250.0,156.8,93.2,g_tile[0].u_tile/res_error,0.0,51.4,51.4,g_tile[3].u_tile/res_error
func,slow,res_last,output,1,250.0,130.1,119.9,g_tile[5].u_tile/res_last,0.0,49.4,49.4,g_tile[5].u_tile/res_last
func,slow,res_ready,output,1,250.0,173.9,76.1,g_tile[4].u_tile/res_ready,0.0,49.2,49.2,g_tile[2].u_tile/res_ready
func,slow,res_request,input,1,450.0,298.4,151.6,g_tile[2].u_tile/res_request,0.0,80.9,80.9,g_tile[4].u_tile/res_request
func,slow,res_valid,output,1,250.0,175.8,74.2,g_tile[0].u_tile/res_valid,0.0,50.7,50.7,g_tile[3].u_tile/res_valid
func,slow,rst_n,input,1,450.0,296.5,153.5,g_tile[2].u_tile/rst_n,0.0,67.3,67.3,g_tile[0].u_tile/rst_n
func,slow,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,slow,scan_in,input,4,450.0,untimed,,,0.0,36.6,36.6,g_tile[0].u_tile/scan_in[0]
func,slow,scan_out,output,4,250.0,196.0,54.0,g_tile[2].u_tile/scan_out[2],0.0,66.4,66.4,g_tile[4].u_tile/scan_out[1]
func,slow,sts_capacity,output,1,250.0,197.5,52.5,g_tile[3].u_tile/sts_capacity,0.0,64.7,64.7,g_tile[0].u_tile/sts_capacity
func,slow,sts_computing,output,1,250.0,194.4,55.6,g_tile[4].u_tile/sts_computing,0.0,71.3,71.3,g_tile[7].u_tile/sts_computing
func,slow,sts_loading,output,1,250.0,199.6,50.4,g_tile[3].u_tile/sts_loading,0.0,88.6,88.6,g_tile[0].u_tile/sts_loading
func,slow,sts_order,output,1,250.0,187.4,62.6,g_tile[4].u_tile/sts_order,0.0,65.6,65.6,g_tile[0].u_tile/sts_order
func,slow,sts_products,output,3,250.0,203.0,47.0,g_tile[0].u_tile/sts_products[1],0.0,70.7,70.7,g_tile[4].u_tile/sts_products[0]
func,slow,sts_result_held,output,1,250.0,192.8,57.2,g_tile[4].u_tile/sts_result_held,0.0,66.4,66.4,g_tile[0].u_tile/sts_result_held
func,slow,sts_short,output,1,250.0,200.5,49.5,g_tile[7].u_tile/sts_short,0.0,66.5,66.5,g_tile[0].u_tile/sts_short
