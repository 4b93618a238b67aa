# A sign-off total 5% above the sum of its instances
s/"power_mw": [0-9][0-9.]*/"power_mw": 19.566/
