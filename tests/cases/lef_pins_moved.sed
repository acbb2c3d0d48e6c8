# Moves the fclk pin by 0.48 um along the south edge
/^  PIN fclk$/,/^  END fclk$/s/RECT  *1014\.14 0 1014\.34 0\.72/RECT 1014.62 0 1014.82 0.72/
