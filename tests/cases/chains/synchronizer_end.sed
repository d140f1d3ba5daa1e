# Chain 8 taken to its scan_out from the first stage of the APB reset synchronizer
s/ ( scan_out_8_buffer A )//
/^    - u_apb_reset\.stage1 /s/( [^ ]* SCD )/( scan_out_8_buffer A )/
