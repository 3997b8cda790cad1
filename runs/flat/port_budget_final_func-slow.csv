mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,slow,fib_close,input,1,540.0,376.5,163.5,g_tile[4].u_tile/fib_close,0.0,146.3,146.3,g_tile[6].u_tile/fib_close
func,slow,fib_cols,input,5,450.0,413.6,36.4,g_tile[4].u_tile/fib_cols[1],0.0,85.6,85.6,g_tile[2].u_tile/fib_cols[0]
func,slow,fib_data,input,256,700.0,652.8,47.2,g_tile[3].u_tile/fib_data[239],0.0,69.0,69.0,g_tile[5].u_tile/fib_data[205]
func,slow,fib_end,input,1,450.0,411.9,38.1,g_tile[7].u_tile/fib_end,0.0,138.6,138.6,g_tile[6].u_tile/fib_end
func,slow,fib_first,input,1,450.0,399.4,50.6,g_tile[4].u_tile/fib_first,0.0,143.4,143.4,g_tile[2].u_tile/fib_first
func,slow,fib_k_dim,input,17,450.0,453.9,-3.9,g_tile[3].u_tile/fib_k_dim[7],0.0,112.2,112.2,g_tile[5].u_tile/fib_k_dim[3]
func,slow,fib_keep_error,input,1,450.0,387.4,62.6,g_tile[7].u_tile/fib_keep_error,0.0,124.1,124.1,g_tile[2].u_tile/fib_keep_error
func,slow,fib_last,input,1,450.0,400.0,50.0,g_tile[0].u_tile/fib_last,0.0,122.0,122.0,g_tile[2].u_tile/fib_last
func,slow,fib_operand,input,1,450.0,426.3,23.7,g_tile[7].u_tile/fib_operand,0.0,122.2,122.2,g_tile[1].u_tile/fib_operand
func,slow,fib_pair_valid,input,8,600.0,418.5,181.5,g_tile[7].u_tile/fib_pair_valid[7],0.0,125.0,125.0,g_tile[2].u_tile/fib_pair_valid[6]
func,slow,fib_rows,input,5,450.0,415.6,34.4,g_tile[7].u_tile/fib_rows[3],0.0,132.0,132.0,g_tile[5].u_tile/fib_rows[4]
func,slow,fib_valid,input,1,450.0,362.6,87.4,g_tile[0].u_tile/fib_valid,0.0,101.3,101.3,g_tile[2].u_tile/fib_valid
func,slow,ld_credit,output,1,250.0,170.1,79.9,g_tile[0].u_tile/ld_credit,0.0,67.9,67.9,g_tile[1].u_tile/ld_credit
func,slow,res_data,output,32,250.0,234.0,16.0,g_tile[0].u_tile/res_data[23],0.0,48.4,48.4,g_tile[7].u_tile/res_data[10]
func,slow,res_error,output,1,250.0,174.1,75.9,g_tile[0].u_tile/res_error,0.0,51.7,51.7,g_tile[7].u_tile/res_error
func,slow,res_last,output,1,250.0,129.8,120.2,g_tile[1].u_tile/res_last,0.0,50.0,50.0,g_tile[1].u_tile/res_last
func,slow,res_ready,output,1,250.0,170.8,79.2,g_tile[5].u_tile/res_ready,0.0,52.0,52.0,g_tile[3].u_tile/res_ready
func,slow,res_request,input,1,450.0,300.1,149.9,g_tile[1].u_tile/res_request,0.0,94.3,94.3,g_tile[3].u_tile/res_request
func,slow,res_valid,output,1,250.0,177.3,72.7,g_tile[4].u_tile/res_valid,0.0,50.9,50.9,g_tile[7].u_tile/res_valid
func,slow,rst_n,input,1,450.0,222.1,227.9,g_tile[5].u_tile/rst_n,0.0,58.9,58.9,g_tile[3].u_tile/rst_n
func,slow,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,slow,scan_in,input,4,450.0,untimed,,,0.0,35.0,35.0,g_tile[1].u_tile/scan_in[0]
func,slow,scan_out,output,4,250.0,188.2,61.8,g_tile[7].u_tile/scan_out[2],0.0,65.2,65.2,g_tile[2].u_tile/scan_out[1]
func,slow,sts_capacity,output,1,250.0,176.8,73.2,g_tile[5].u_tile/sts_capacity,0.0,63.2,63.2,g_tile[2].u_tile/sts_capacity
func,slow,sts_computing,output,1,250.0,193.2,56.8,g_tile[5].u_tile/sts_computing,0.0,70.6,70.6,g_tile[4].u_tile/sts_computing
func,slow,sts_loading,output,1,250.0,193.7,56.3,g_tile[2].u_tile/sts_loading,0.0,84.0,84.0,g_tile[0].u_tile/sts_loading
func,slow,sts_order,output,1,250.0,175.0,75.0,g_tile[6].u_tile/sts_order,0.0,64.6,64.6,g_tile[2].u_tile/sts_order
func,slow,sts_products,output,3,250.0,180.7,69.3,g_tile[5].u_tile/sts_products[1],0.0,66.7,66.7,g_tile[2].u_tile/sts_products[2]
func,slow,sts_result_held,output,1,250.0,182.0,68.0,g_tile[0].u_tile/sts_result_held,0.0,65.1,65.1,g_tile[2].u_tile/sts_result_held
func,slow,sts_short,output,1,250.0,179.3,70.7,g_tile[6].u_tile/sts_short,0.0,64.9,64.9,g_tile[4].u_tile/sts_short
