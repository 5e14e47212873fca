# Constraints case: a budget kept in another file
set budget 580.40
