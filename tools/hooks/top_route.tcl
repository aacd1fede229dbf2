# top routing: the layout tool's count of the violations left after detailed routing
detailed_route -check_only
