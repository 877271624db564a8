# 1.2 GHz GRADE
set slvt_setup_repair 1
