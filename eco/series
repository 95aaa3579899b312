rtl.patch
model.patch
cases.patch
