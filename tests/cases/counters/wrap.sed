s/\(\(missed\|lost\|abort\)_count *<= *\)\(missed\|lost\|abort\)_sum\[16\] ? 16'hFFFF : \(\(missed\|lost\|abort\)_sum\[15:0\]\);/\1\4;/
