# Request FIFO exceptions aimed at registers that do not exist, caught by check_design (FAIL sdc)
s/u_request_fifo.storage/u_request_fifo.no_such_storage/
