"""Reference model of Handloom-ECR: the code, the port formats, the splitter and the tracker."""
