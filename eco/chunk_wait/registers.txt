# the new counter and its clock gate
u_csr.u_chunk_waits.*

# read data, which now selects the counter at 0x034
u_csr.access_rdata*

# the error flag, since an access at 0x034 is no longer refused
u_csr.access_error*
