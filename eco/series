rtl.patch
crossing.patch
