rtl.patch
model.patch
cases.patch
tb.patch
crossing.patch
port_mends.patch
port_tests.patch
link_mend.patch
link_tests.patch
