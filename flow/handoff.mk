# hand-off views of both levels and both revisions
