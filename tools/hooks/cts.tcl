# skew bounded, or the tree builder spends it on timing; slew aimed under the 60 ps clock-pin limit
set tree_options {-max_skew 25 -max_slew 55}
