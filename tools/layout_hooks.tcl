# laypnr settings for the layout stages

# Bound the skew of the trees, which laypnr would otherwise spend on timing
set tree_options {-max_skew 30}
