"""Reference model of the half-product-code decoder."""
