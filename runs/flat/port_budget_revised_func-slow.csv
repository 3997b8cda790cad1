mode,corner,port,direction,width,late_budget_ps,late_worst_ps,late_margin_ps,late_worst_at,early_budget_ps,early_worst_ps,early_margin_ps,early_worst_at
func,slow,fib_close,input,1,540.0,576.0,-36.0,g_tile[3].u_tile/fib_close,0.0,110.1,110.1,g_tile[0].u_tile/fib_close
func,slow,fib_cols,input,5,450.0,319.8,130.2,g_tile[7].u_tile/fib_cols[0],0.0,81.6,81.6,g_tile[6].u_tile/fib_cols[1]
func,slow,fib_data,input,256,700.0,670.9,29.1,g_tile[3].u_tile/fib_data[214],0.0,-5.9,-5.9,g_tile[0].u_tile/fib_data[21]
func,slow,fib_end,input,1,450.0,346.2,103.8,g_tile[4].u_tile/fib_end,0.0,93.8,93.8,g_tile[2].u_tile/fib_end
func,slow,fib_first,input,1,450.0,330.3,119.7,g_tile[4].u_tile/fib_first,0.0,99.4,99.4,g_tile[2].u_tile/fib_first
func,slow,fib_k_dim,input,17,450.0,423.5,26.5,g_tile[4].u_tile/fib_k_dim[2],0.0,79.9,79.9,g_tile[5].u_tile/fib_k_dim[6]
func,slow,fib_keep_error,input,1,450.0,375.1,74.9,g_tile[3].u_tile/fib_keep_error,0.0,95.6,95.6,g_tile[5].u_tile/fib_keep_error
func,slow,fib_last,input,1,450.0,385.0,65.0,g_tile[4].u_tile/fib_last,0.0,138.8,138.8,g_tile[2].u_tile/fib_last
func,slow,fib_operand,input,1,450.0,293.2,156.8,g_tile[3].u_tile/fib_operand,0.0,98.7,98.7,g_tile[2].u_tile/fib_operand
func,slow,fib_pair_valid,input,8,600.0,588.3,11.7,g_tile[3].u_tile/fib_pair_valid[2],0.0,13.7,13.7,g_tile[0].u_tile/fib_pair_valid[1]
func,slow,fib_rows,input,5,450.0,325.9,124.1,g_tile[0].u_tile/fib_rows[0],0.0,25.1,25.1,g_tile[6].u_tile/fib_rows[0]
func,slow,fib_valid,input,1,450.0,267.8,182.2,g_tile[3].u_tile/fib_valid,0.0,41.3,41.3,g_tile[6].u_tile/fib_valid
func,slow,ld_credit,output,1,250.0,199.0,51.0,g_tile[0].u_tile/ld_credit,0.0,72.5,72.5,g_tile[6].u_tile/ld_credit
func,slow,res_data,output,32,250.0,248.6,1.4,g_tile[1].u_tile/res_data[23],0.0,58.8,58.8,g_tile[3].u_tile/res_data[3]
func,slow,res_error,output,1,250.0,192.0,58.0,g_tile[1].u_tile/res_error,0.0,61.7,61.7,g_tile[3].u_tile/res_error
func,slow,res_last,output,1,250.0,150.5,99.5,g_tile[3].u_tile/res_last,0.0,56.0,56.0,g_tile[3].u_tile/res_last
func,slow,res_ready,output,1,250.0,196.2,53.8,g_tile[3].u_tile/res_ready,0.0,60.2,60.2,g_tile[6].u_tile/res_ready
func,slow,res_request,input,1,450.0,285.2,164.8,g_tile[4].u_tile/res_request,0.0,85.3,85.3,g_tile[2].u_tile/res_request
func,slow,res_valid,output,1,250.0,181.1,68.9,g_tile[0].u_tile/res_valid,0.0,58.7,58.7,g_tile[3].u_tile/res_valid
func,slow,rst_n,input,1,450.0,357.9,92.1,g_tile[7].u_tile/rst_n,0.0,94.7,94.7,g_tile[1].u_tile/rst_n
func,slow,scan_en,input,1,450.0,untimed,,,0.0,untimed,,
func,slow,scan_in,input,4,450.0,untimed,,,0.0,33.4,33.4,g_tile[2].u_tile/scan_in[2]
func,slow,scan_out,output,4,250.0,202.6,47.4,g_tile[1].u_tile/scan_out[2],0.0,56.1,56.1,g_tile[1].u_tile/scan_out[1]
func,slow,sts_capacity,output,1,250.0,180.3,69.7,g_tile[1].u_tile/sts_capacity,0.0,59.7,59.7,g_tile[2].u_tile/sts_capacity
func,slow,sts_computing,output,1,250.0,187.5,62.5,g_tile[1].u_tile/sts_computing,0.0,59.0,59.0,g_tile[2].u_tile/sts_computing
func,slow,sts_loading,output,1,250.0,183.4,66.6,g_tile[1].u_tile/sts_loading,0.0,59.1,59.1,g_tile[2].u_tile/sts_loading
func,slow,sts_order,output,1,250.0,180.9,69.1,g_tile[1].u_tile/sts_order,0.0,57.2,57.2,g_tile[2].u_tile/sts_order
func,slow,sts_products,output,3,250.0,198.7,51.3,g_tile[7].u_tile/sts_products[1],0.0,58.0,58.0,g_tile[6].u_tile/sts_products[0]
func,slow,sts_result_held,output,1,250.0,205.8,44.2,g_tile[3].u_tile/sts_result_held,0.0,61.4,61.4,g_tile[2].u_tile/sts_result_held
func,slow,sts_short,output,1,250.0,181.7,68.3,g_tile[1].u_tile/sts_short,0.0,57.9,57.9,g_tile[2].u_tile/sts_short
