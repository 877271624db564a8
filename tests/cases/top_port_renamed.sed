s/\<noc2_rsp_err\>/noc2_rsp_error/g
