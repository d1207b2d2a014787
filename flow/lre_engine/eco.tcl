# Engine kit update ECO: views

# Kit cells and memories at SS and FF; the database holds their abstracts
read_views 0
