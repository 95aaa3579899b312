rtl.patch
model.patch
cases.patch
tb.patch
crossing.patch
